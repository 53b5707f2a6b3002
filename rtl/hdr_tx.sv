// Sends each rewritten window as two beats on the header-out stream.
module hdr_tx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  logic [1023:0] in_window,
  input  logic [31:0]   in_pair_a,
  input  logic [31:0]   in_pair_b,
  input  logic [7:0]    in_target_a,
  input  logic [7:0]    in_target_b,
  input  logic [71:0]   in_user,
  output logic          buffer_valid,
  output logic          hdr_out_tvalid,
  input  logic          hdr_out_tready,
  output logic [511:0]  hdr_out_tdata,
  output logic [71:0]   hdr_out_tuser,
  output logic          hdr_out_tlast,
  output logic          ev_pkt_out,
  input  logic          scan_en
);

  // LOAD CONTROL
  // hdr_out_tready reaches only load enables and the valid flops, never a registered
  // ready. Every packet passes the buffer, so the output register has one source.
  logic out_valid;
  logic out_free;
  logic load_packet;
  logic load_beat1;
  logic buffer_load;

  assign out_free = ~out_valid | (hdr_out_tready & hdr_out_tlast);
  assign load_packet = out_free & buffer_valid;
  assign load_beat1 = out_valid & ~hdr_out_tlast & hdr_out_tready;
  assign buffer_load = in_valid & ~buffer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      hdr_out_tlast <= 1'b0;
      buffer_valid <= 1'b0;
      ev_pkt_out <= 1'b0;
    end else begin
      out_valid <= load_packet | load_beat1 | (out_valid & ~hdr_out_tready);
      if (load_beat1) begin
        hdr_out_tlast <= 1'b1;
      end else if (load_packet) begin
        hdr_out_tlast <= 1'b0;
      end
      buffer_valid <= buffer_valid ? ~load_packet : in_valid;
      ev_pkt_out <= out_valid & hdr_out_tlast & hdr_out_tready;
    end
  end

  assign hdr_out_tvalid = out_valid & rst_n;

  // PACKET BUFFER
  logic          buffer_clk;
  logic [1023:0] buffer_window;
  logic [31:0]   buffer_pair [2];
  logic [7:0]    buffer_target [2];
  logic [71:0]   buffer_user;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_window <= in_window;
    buffer_pair[0] <= in_pair_a;
    buffer_pair[1] <= in_pair_b;
    buffer_target[0] <= in_target_a;
    buffer_target[1] <= in_target_b;
    buffer_user <= in_user;
  end

  // CHECKSUM FIELD WRITE
  // The folded sums arrive as carry-save pairs. Their end-around add and the
  // write of the complement happen on the way out of the buffer, where the
  // timing has room. The high byte lands on the target offset's parity and the
  // low byte on the other. A wins where the two fields overlap, and a byte past
  // offset 127 is dropped.
  logic [1023:0] written;
  logic [7:0]    even_byte [2];
  logic [7:0]    odd_byte [2];

  for (genvar side = 0; side < 2; side++) begin : g_parity
    logic [16:0] plain;
    logic [15:0] plus_one;
    logic [15:0] field;

    assign plain = {1'b0, buffer_pair[side][31:16]} + {1'b0, buffer_pair[side][15:0]};
    assign plus_one = buffer_pair[side][31:16] + buffer_pair[side][15:0] + 16'd1;
    assign field = plain[16] ? ~plus_one : ~plain[15:0];
    assign even_byte[side] = buffer_target[side][0] ? field[7:0] : field[15:8];
    assign odd_byte[side] = buffer_target[side][0] ? field[15:8] : field[7:0];
  end

  for (genvar i = 0; i < 128; i++) begin : g_write
    logic [1:0] hit;
    logic       take_a;
    logic       take_b;
    logic       keep;

    for (genvar side = 0; side < 2; side++) begin : g_side
      if (i > 0) begin : g_pair
        assign hit[side] = buffer_target[side][7] && (buffer_target[side][6:0] == 7'(i) || buffer_target[side][6:0] == 7'(i - 1));
      end else begin : g_first
        assign hit[side] = buffer_target[side][7] && buffer_target[side][6:0] == 7'(i);
      end
    end

    assign take_a = hit[0];
    assign take_b = hit[1] & ~hit[0];
    assign keep = ~hit[0] & ~hit[1];

    if (i % 2 == 0) begin : g_even
      assign written[8*i +: 8] = ({8{take_a}} & even_byte[0]) | ({8{take_b}} & even_byte[1]) | ({8{keep}} & buffer_window[8*i +: 8]);
    end else begin : g_odd
      assign written[8*i +: 8] = ({8{take_a}} & odd_byte[0]) | ({8{take_b}} & odd_byte[1]) | ({8{keep}} & buffer_window[8*i +: 8]);
    end
  end

  // OUTPUT AND BEAT-1 REGISTERS
  logic         packet_clk;
  logic         beat_clk;
  logic [511:0] beat1_data;

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (load_packet),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    beat1_data <= written[1023:512];
    hdr_out_tuser <= buffer_user;
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load_packet | load_beat1),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    hdr_out_tdata <= (out_valid & ~hdr_out_tlast) ? beat1_data : written[511:0];
  end

endmodule
