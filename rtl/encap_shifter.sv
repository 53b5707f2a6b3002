// Tunnel pop and push on the header window read for the head packet.
module encap_shifter #(
  parameter int REWRITE_SLOTS = 4,
  localparam int OP_BITS = 84    // micro-op and operand bytes 0 to 8; no op reads byte 9
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        fetch_valid,
  input  logic [1023:0]               fetch_window,
  input  logic [511:0]                action_word,
  input  logic [63:0]                 fetch_meta,
  output logic                        out_valid,
  output logic [1023:0]               out_window,
  output logic [REWRITE_SLOTS*OP_BITS-1:0] out_ops,
  output logic [7:0]                  out_len_delta,
  output logic [7:0]                  out_length,
  output logic [63:0]                 out_meta,
  input  logic                        scan_en
);

  localparam int TEMPLATE_BYTES = 56;

  // RECORD FIELDS
  // Word 0 is on the action-store output in the fetch cycle, word 1 (the template)
  // one cycle later, while the captured window is being shifted.
  logic [5:0]  push_bytes;
  logic [6:0]  pop_bytes;
  logic [7:0]  push_minus_pop;
  logic [REWRITE_SLOTS*OP_BITS-1:0] ops;

  assign push_bytes = action_word[talc_pkg::PUSH_LSB +: 6];
  assign pop_bytes = action_word[talc_pkg::POP_LSB +: 7];
  assign push_minus_pop = 8'(push_bytes) - 8'(pop_bytes);

  for (genvar k = 0; k < REWRITE_SLOTS; k++) begin : g_ops
    assign ops[OP_BITS*k +: talc_pkg::UOP_BITS] = action_word[talc_pkg::UOP_BITS*k +: talc_pkg::UOP_BITS];
    assign ops[OP_BITS*k+talc_pkg::UOP_BITS +: OP_BITS-talc_pkg::UOP_BITS] = action_word[talc_pkg::OPERAND_LSB+talc_pkg::OPERAND_BITS*k +: OP_BITS-talc_pkg::UOP_BITS];
  end

  // CAPTURE STAGE
  // This stage never holds. The fetch issues a read only when slot 0's register
  // is certain to be free one cycle after the capture.
  logic                             capture_valid;
  logic                             capture_clk;
  logic [1023:0]                    capture_window;
  logic [5:0]                       capture_push;
  logic [7:0]                       capture_delta;
  logic [63:0]                      capture_meta;
  logic [REWRITE_SLOTS*OP_BITS-1:0] capture_ops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fetch_valid;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_window <= fetch_window;
    capture_push <= push_bytes;
    capture_delta <= push_minus_pop;
    capture_meta <= fetch_meta;
    capture_ops <= ops;
  end

  // ROTATION
  // One rotation by pop minus push serves both directions: out[i] = in[(i + shift) mod 128].
  logic [6:0]    shift_bytes;
  logic [1023:0] rotated [8];

  assign shift_bytes = 7'(-capture_delta);

  assign rotated[0] = capture_window;

  for (genvar level = 0; level < 7; level++) begin : g_rotate
    localparam int STEP = 8 << level;
    assign rotated[level+1] = shift_bytes[level] ? {rotated[level][STEP-1:0], rotated[level][1023:STEP]} : rotated[level];
  end

  // LENGTHS
  logic [7:0] keep_limit;
  logic [7:0] new_length;

  assign keep_limit = 8'd128 + capture_delta;
  assign new_length = 8'(capture_meta[6:0]) + capture_delta;

  // TEMPLATE MERGE
  logic [127:0]  template_mask;
  logic [127:0]  keep_mask;
  logic [1023:0] merged;

  for (genvar i = 0; i < 128; i++) begin : g_byte
    assign template_mask[i] = 8'(i) < 8'(capture_push);
    assign keep_mask[i] = 8'(i) < keep_limit;

    if (i < TEMPLATE_BYTES) begin : g_template
      assign merged[8*i +: 8] = template_mask[i] ? action_word[8*i +: 8] : keep_mask[i] ? rotated[7][8*i +: 8] : 8'd0;
    end else begin : g_no_template
      assign merged[8*i +: 8] = (!template_mask[i] && keep_mask[i]) ? rotated[7][8*i +: 8] : 8'd0;
    end
  end

  assign out_valid = capture_valid;
  assign out_window = merged;
  assign out_ops = capture_ops;
  assign out_len_delta = capture_delta;
  assign out_length = new_length;
  assign out_meta = capture_meta;

endmodule
