// Tunnel pop and push on the header window read for the head packet.
module encap_shifter #(
  parameter int REWRITE_SLOTS = 4,
  localparam int OP_BITS = 84    // micro-op and operand bytes 0 to 8; no op reads byte 9
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        fetch_valid,
  input  logic [1023:0]               fetch_window,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0]                action_word,     // nothing above the template and the operands is read
  // verilator lint_on UNUSEDSIGNAL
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
  localparam int EARLY_LEVELS = 1;   // rotation levels before the capture

  // RECORD FIELDS
  // Word 0 is on the action-store output in the fetch cycle, word 1 (the template)
  // one cycle later, while the captured window is being shifted.
  logic [5:0]  push_bytes;
  logic [6:0]  pop_bytes;
  logic [7:0]  push_minus_pop;
  logic [6:0]  pop_minus_push;
  logic [REWRITE_SLOTS*OP_BITS-1:0] ops;

  assign push_bytes = action_word[talc_pkg::PUSH_LSB +: 6];
  assign pop_bytes = action_word[talc_pkg::POP_LSB +: 7];
  assign push_minus_pop = 8'(push_bytes) - 8'(pop_bytes);
  assign pop_minus_push = pop_bytes - 7'(push_bytes);

  for (genvar k = 0; k < REWRITE_SLOTS; k++) begin : g_ops
    assign ops[OP_BITS*k +: talc_pkg::UOP_BITS] = action_word[talc_pkg::UOP_BITS*k +: talc_pkg::UOP_BITS];
    assign ops[OP_BITS*k+talc_pkg::UOP_BITS +: OP_BITS-talc_pkg::UOP_BITS] = action_word[talc_pkg::OPERAND_LSB+talc_pkg::OPERAND_BITS*k +: OP_BITS-talc_pkg::UOP_BITS];
  end

  // CAPTURE STAGE
  // This stage never holds. The fetch issues a read only when slot 0's register
  // is certain to be free one cycle after the capture.
  logic                             capture_valid;
  logic                             capture_clk;
  logic [1023:0]                    rotated [8];          // the window after each rotation level
  logic [1023:0]                    capture_window;
  logic [5:0]                       capture_push;
  logic [7:0]                       capture_delta;
  logic [7:0]                       capture_len_delta;    // a copy for the slots' length ops
  logic [6:EARLY_LEVELS]            capture_shift [4];    // one copy per quarter of the window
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
    capture_window <= rotated[EARLY_LEVELS];
    capture_push <= push_bytes;
    capture_delta <= push_minus_pop;
    capture_len_delta <= push_minus_pop;
    for (int quarter = 0; quarter < 4; quarter++) begin
      capture_shift[quarter] <= pop_minus_push[6:EARLY_LEVELS];
    end
    capture_meta <= fetch_meta;
    capture_ops <= ops;
  end

  // ROTATION
  // One rotation by pop minus push serves both directions: out[i] = in[(i + shift) mod 128].
  // The first level works in the fetch cycle on the header-buffer read data,
  // where the timing has room, and the rest after the capture. Each shift bit
  // selects 1,024 muxes, so the capture keeps the shift once for each quarter
  // of the window, and the delta once more for the slots, to keep buffer
  // trees off these paths.
  assign rotated[0] = fetch_window;

  for (genvar level = 0; level < 7; level++) begin : g_rotate
    localparam int STEP = 8 << level;
    logic [1023:0] source;
    logic [1023:0] moved;

    if (level == EARLY_LEVELS) begin : g_captured
      assign source = capture_window;
    end else begin : g_chained
      assign source = rotated[level];
    end

    assign moved = {source[STEP-1:0], source[1023:STEP]};

    if (level < EARLY_LEVELS) begin : g_early
      assign rotated[level+1] = pop_minus_push[level] ? moved : source;
    end else begin : g_late
      for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
        assign rotated[level+1][256*quarter +: 256] = capture_shift[quarter][level] ? moved[256*quarter +: 256] : source[256*quarter +: 256];
      end
    end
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
  assign out_len_delta = capture_len_delta;
  assign out_length = new_length;
  assign out_meta = capture_meta;

endmodule
