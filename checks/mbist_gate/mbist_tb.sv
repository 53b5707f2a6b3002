// Runs March C- on the fourteen macros through the TAP and reads back done and the fail bits.
`timescale 1ns/1ps

module mbist_tb;

  localparam int MACROS = 14;
  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime TCK_PERIOD = 20.0;
  localparam int STATUS_BITS = 15;
  localparam int POLL_LIMIT = 200;   // status reads, about 80 us, against a March of about 3 us

  // CLOCKS
  logic clk = 1'b0;
  logic clk_lite = 1'b0;
  logic tck = 1'b0;

  always begin
    #(CLK_PERIOD / 2);
    clk = 1'b1;
    clk_lite = ~clk_lite;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
  end

  initial begin
    #(3.3);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  // PORTS
  logic          rst_n;
  logic          lite_rst_n;
  logic          trst_n;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  wire           tdo;
  logic          hdr_in_tvalid = 1'b0;
  wire           hdr_in_tready;
  logic [511:0]  hdr_in_tdata = '0;
  logic [383:0]  hdr_in_tuser = '0;
  logic          hdr_in_tlast = 1'b0;
  wire           hdr_out_tvalid;
  logic          hdr_out_tready = 1'b1;
  wire  [511:0]  hdr_out_tdata;
  wire  [71:0]   hdr_out_tuser;
  wire           hdr_out_tlast;
  wire           miss_req_valid;
  logic          miss_req_ready = 1'b1;
  wire  [383:0]  miss_req_data;
  logic          fill_valid = 1'b0;
  wire           fill_ready;
  logic [383:0]  fill_data = '0;
  logic          s_axil_awvalid = 1'b0;
  wire           s_axil_awready;
  logic [15:0]   s_axil_awaddr = '0;
  logic          s_axil_wvalid = 1'b0;
  wire           s_axil_wready;
  logic [31:0]   s_axil_wdata = '0;
  logic [3:0]    s_axil_wstrb = '0;
  wire           s_axil_bvalid;
  logic          s_axil_bready = 1'b1;
  wire  [1:0]    s_axil_bresp;
  logic          s_axil_arvalid = 1'b0;
  wire           s_axil_arready;
  logic [15:0]   s_axil_araddr = '0;
  wire           s_axil_rvalid;
  logic          s_axil_rready = 1'b1;
  wire  [31:0]   s_axil_rdata;
  wire  [1:0]    s_axil_rresp;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  talc_fcap dut (.*);

  // TAP
  // TMS and TDI change on the falling edge of tck, where TDO is read.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic ignored;
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], ignored);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Capture-DR, the shift and Update-DR, back to
  // Run-Test/Idle.
  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < STATUS_BITS; bit_index++) begin
      tap_step(bit_index == STATUS_BITS - 1, 1'b0, status[bit_index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // SEQUENCE
  logic [MACROS-1:0] expected_fail;
  logic [STATUS_BITS-1:0] status;
  int polls;
  int passed = 0;
  int failed = 0;

  initial begin
    expected_fail = '0;
    void'($value$plusargs("expect_fail=%h", expected_fail));

    // Each reset falls from unknown at power-up.
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (2) @(posedge tck);
    trst_n = 1'b1;

    load_instruction(talc_pkg::IR_MBIST_RUN);
    load_instruction(talc_pkg::IR_MBIST_STATUS);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);

    // RESULTS
    if (status[0] === 1'b1) begin
      $display("PASS done: after %0d status reads, %.1f us", polls, $realtime / 1000.0);
      passed++;
    end else begin
      $display("FAIL done: not set after %0d status reads, status %b", polls, status);
      failed++;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      logic seen;
      seen = status[macro + 1];
      if (seen !== expected_fail[macro]) begin
        $display("FAIL macro %0d: fail bit %b, expected %b", macro, seen, expected_fail[macro]);
        failed++;
      end else begin
        $display("PASS macro %0d: %s", macro, seen ? "fails as injected" : "passes");
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
