// Plays the block's BIST SVF on the netlist and maps each fail bit to its macro.
`timescale 1ns/1ps

module mbist_tb;

  localparam int MACROS = 14;
  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime TCK_PERIOD = 20.0;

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

  // SVF PLAYER
  // TMS and TDI change on the falling edge of tck, where TDO shows the bit
  // that the next rising edge shifts out.
  localparam int NO_LABEL = -2;
  localparam int DONE_LABEL = -1;

  logic [MACROS-1:0] expected_fail;
  string macro_name [MACROS];
  logic macro_seen [MACROS];
  logic macro_read [MACROS];
  logic done_seen = 1'b0;
  logic done_read = 1'b0;
  int tap_compared = 0;
  int tap_misses = 0;
  int cycles = 0;
  int passed = 0;
  int failed = 0;

  initial begin
    string path;
    string kind;
    string text;
    string stuck;
    int file;
    int tms_value;
    int tdi_value;
    int label;
    int macro;
    int level;

    expected_fail = '0;
    if (!$value$plusargs("stuck=%s", stuck)) begin
      stuck = "";
    end
    if (!$value$plusargs("cycles=%s", path)) begin
      $fatal(1, "no cycle file given (+cycles=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int m = 0; m < MACROS; m++) begin
      macro_name[m] = "";
      macro_read[m] = 1'b0;
    end

    // The SVF starts with clk running and rst_n released, each reset
    // falling from unknown at power-up.
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    trst_n = 1'b1;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    kind = "";
    while (kind != "end") begin
      if ($fscanf(file, "%s", kind) != 1) begin
        $fatal(1, "%s ends without its end line", path);
      end
      case (kind)
        "m": begin
          void'($fscanf(file, "%d %s", macro, text));
          macro_name[macro] = text;
          expected_fail[macro] = text == stuck;
        end
        "t": begin
          void'($fscanf(file, "%d", level));
          @(negedge tck);
          trst_n = level[0];
        end
        "c": begin
          void'($fscanf(file, "%d %d %s %d", tms_value, tdi_value, text, label));
          @(negedge tck);
          cycles++;
          if (text != "x") begin
            if (label == NO_LABEL) begin
              tap_compared++;
              if (tdo !== (text == "1")) begin
                tap_misses++;
                $display("note: tdo %b in tck cycle %0d, the SVF expects %s", tdo, cycles, text);
              end
            end else if (label == DONE_LABEL) begin
              done_read = 1'b1;
              done_seen = tdo;
              if (tdo !== (text == "1")) begin
                $display("note: done %b, the SVF expects %s", tdo, text);
              end
            end else begin
              macro_read[label] = 1'b1;
              macro_seen[label] = tdo;
              if (text != "0") begin
                $fatal(1, "the SVF expects fail bit %0d at %s", label, text);
              end
            end
          end
          tms = tms_value[0];
          tdi = tdi_value[0];
        end
        "end": ;
        default: $fatal(1, "unknown line '%s' in %s", kind, path);
      endcase
    end
    $fclose(file);
    repeat (2) @(negedge tck);

    // RESULTS
    if (stuck != "" && expected_fail == '0) begin
      $display("FAIL stuck macro %s: not in the SVF's fail map", stuck);
      failed++;
    end
    // An injected fault must turn its own fail bit against the SVF, and
    // every other bit must read as the SVF expects.
    if (tap_compared == 0 || tap_misses != 0) begin
      $display("FAIL TAP: %0d of %0d instruction capture and IDCODE bits wrong", tap_misses, tap_compared);
      failed++;
    end else begin
      $display("PASS TAP: %0d instruction capture and IDCODE bits", tap_compared);
      passed++;
    end
    if (done_read && done_seen === 1'b1) begin
      $display("PASS done: set after the SVF's wait, %0d tck cycles, %.1f us", cycles, $realtime / 1000.0);
      passed++;
    end else begin
      $display("FAIL done: %s", done_read ? "not set after the SVF's wait" : "never read");
      failed++;
    end
    for (int m = 0; m < MACROS; m++) begin
      if (!macro_read[m]) begin
        $display("FAIL macro %0d: no fail bit read", m);
        failed++;
      end else if (macro_seen[m] !== expected_fail[m]) begin
        $display("FAIL macro %0d %s: fail bit %b, expected %b", m, macro_name[m], macro_seen[m], expected_fail[m]);
        failed++;
      end else begin
        $display("PASS macro %0d %s: %s", m, macro_name[m], macro_seen[m] ? "fails as injected" : "passes");
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
