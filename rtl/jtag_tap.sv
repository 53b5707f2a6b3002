// IEEE 1149.1 test access port with the scan and memory BIST instructions.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        bist_enable,
  input  logic        bist_done,
  input  logic [13:0] bist_fail
);

  import talc_pkg::IDCODE;
  import talc_pkg::IR_IDCODE;
  import talc_pkg::IR_SCAN_MODE;
  import talc_pkg::IR_MBIST_RUN;
  import talc_pkg::IR_MBIST_STATUS;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // STATE MACHINE
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION AND TEST CONTROLS
  logic [3:0] instruction;
  logic [3:0] ir_shift;

  // The parallel output loads on the falling edge of tck in Update-IR and
  // clears on the falling edge in Test-Logic-Reset, as IEEE 1149.1 asks, so
  // an instruction acts even when tck stops low in that state. The TAP has
  // no data register with a parallel output, so Update-DR updates nothing.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
      bist_enable <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
      bist_enable <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode <= ir_shift == IR_SCAN_MODE;
      if (ir_shift == IR_MBIST_RUN) begin
        bist_enable <= 1'b1;
      end
    end
  end

  // BIST DONE SYNCHRONIZER
  // The shift registers and this synchronizer are reset in Test-Logic-Reset.
  logic tap_reset_n;
  logic done_sync;

  assign tap_reset_n = state != TEST_LOGIC_RESET;

  sync_bit u_done_sync (
    .clk   (tck),
    .rst_n (tap_reset_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  // SHIFT REGISTERS
  logic [3:0]  ir_shift_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;
  logic        tdo_next;
  logic        tdo_q;

  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = 4'b0101;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end
  end

  // The fail bits cross from the clk domain and are taken only once the
  // synchronized done shows that they have settled.
  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      unique case (instruction)
        IR_IDCODE:       dr_shift_next = IDCODE;
        IR_MBIST_STATUS: dr_shift_next = {17'd0, bist_fail & {14{done_sync}}, done_sync};
        default:         dr_shift_next = 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      unique case (instruction)
        IR_IDCODE:       dr_shift_next = {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift_next = {17'd0, tdi, dr_shift[14:1]};
        default:         dr_shift_next = {31'd0, tdi};
      endcase
    end
  end

  // TDO leaves a rising-edge flop and carries the bit that a falling-edge
  // TAP would show half a cycle later. The chip retimes it at its pin.
  always_comb begin
    tdo_next = 1'b0;
    if (state_next == SHIFT_IR) begin
      tdo_next = ir_shift_next[0];
    end else if (state_next == SHIFT_DR) begin
      tdo_next = dr_shift_next[0];
    end
  end

  always_ff @(posedge tck) begin
    if (!tap_reset_n) begin
      ir_shift <= 4'd0;
      dr_shift <= 32'd0;
    end else begin
      ir_shift <= ir_shift_next;
      dr_shift <= dr_shift_next;
    end
  end

  // TDO is cleared by trst_n as well, so that it is known from power-up
  // and not only from the first tck edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (!tap_reset_n) begin
      tdo_q <= 1'b0;
    end else begin
      tdo_q <= tdo_next;
    end
  end

  assign tdo = tdo_q;

endmodule
