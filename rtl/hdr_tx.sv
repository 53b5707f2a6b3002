// Sends each rewritten window as two beats on the header-out stream.
module hdr_tx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_ports_n,    // falls as soon as rst_n is asserted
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

  // PREFIX ADD
  // Synthesis builds a ripple chain for a plain 16-bit add, which is too slow
  // here, so the field's add is written as a prefix network. Bit i of the
  // prefix holds the generate and the propagate of bits i down to 0.
  function automatic logic [29:0] prefix(input logic [14:0] a, input logic [14:0] b);
    logic [14:0] gen;
    logic [14:0] prop;
    gen = a & b;
    prop = a ^ b;
    for (int span = 1; span < 15; span = 2 * span) begin
      for (int i = 14; i >= span; i--) begin
        gen[i] = gen[i] | (prop[i] & gen[i-span]);
        prop[i] = prop[i] & prop[i-span];
      end
    end
    return {gen, prop};
  endfunction

  // LOAD CONTROL
  // hdr_out_tready reaches only load enables and the valid flops, never a registered
  // ready. Every packet passes the buffer, so the output register has one source.
  logic       out_valid;
  logic       out_free;
  logic       load_packet;
  logic       load_beat1;
  logic       buffer_load;
  logic [3:0] beat1_due;    // out_valid & ~hdr_out_tlast, once for each quarter of the beat

  assign out_free = ~out_valid | (hdr_out_tready & hdr_out_tlast);
  assign load_packet = out_free & buffer_valid;
  assign load_beat1 = out_valid & ~hdr_out_tlast & hdr_out_tready;
  assign buffer_load = in_valid & ~buffer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      hdr_out_tlast <= 1'b0;
      buffer_valid <= 1'b0;
      beat1_due <= '0;
      ev_pkt_out <= 1'b0;
    end else begin
      out_valid <= rst_ports_n & (load_packet | load_beat1 | (out_valid & ~hdr_out_tready));
      if (load_beat1) begin
        hdr_out_tlast <= 1'b1;
      end else if (load_packet) begin
        hdr_out_tlast <= 1'b0;
      end
      buffer_valid <= buffer_valid ? ~load_packet : in_valid;
      beat1_due <= {4{rst_ports_n & (load_packet | (out_valid & ~hdr_out_tlast & ~hdr_out_tready))}};
      ev_pkt_out <= out_valid & hdr_out_tlast & hdr_out_tready;
    end
  end

  // beat select copies
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (beat1_due == {4{out_valid & ~hdr_out_tlast}});
    end
  end

  assign hdr_out_tvalid = out_valid;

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
    logic [15:0] high;
    logic [15:0] low;
    logic [29:0] groups;
    logic        carry_out;
    logic [15:0] carry;
    logic [15:0] field;

    assign high = buffer_pair[side][31:16];
    assign low = buffer_pair[side][15:0];
    assign groups = prefix(high[14:0], low[14:0]);
    assign carry_out = (high[15] & low[15]) | ((high[15] ^ low[15]) & groups[29]);
    assign carry = {groups[29:15] | (groups[14:0] & {15{carry_out}}), carry_out};
    assign field = ~(high ^ low ^ carry);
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

  // The beat select reaches 512 muxes, so it comes from flops of its own
  // rather than through a buffer tree from out_valid and hdr_out_tlast.
  always_ff @(posedge beat_clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      hdr_out_tdata[128*quarter +: 128] <= beat1_due[quarter] ? beat1_data[128*quarter +: 128] : written[128*quarter +: 128];
    end
  end

endmodule
