// Resets the block from unknown flops and macros and watches its control outputs for X.
`timescale 1ns/1ps

module xreset_tb;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int SETTLE_CYCLES = 6;  // four synchronizer edges and the output flops
  localparam int TCK_STOPPED_CYCLES = 64;

  // CLOCKS
  // clk_lite rises on every second rising edge of clk. tck stays low until
  // tck_start, as at a power-up with the TAP clock stopped, and then runs
  // apart.
  logic clk = 1'b0;
  logic clk_lite = 1'b0;
  logic tck = 1'b0;
  bit tck_start = 1'b0;

  always begin
    #(CLK_PERIOD / 2);
    clk = 1'b1;
    clk_lite = ~clk_lite;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
  end

  initial begin
    wait (tck_start);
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

  // WATCHED OUTPUTS
  localparam int WATCHED = 11;
  localparam int FIRST_LITE = 4;
  localparam int LAST_LITE = 8;
  localparam int TDO = 9;
  localparam int SCAN_OUT = 10;

  string name [WATCHED] = '{
    "hdr_in_tready", "hdr_out_tvalid", "miss_req_valid", "fill_ready",
    "s_axil_awready", "s_axil_wready", "s_axil_arready", "s_axil_bvalid",
    "s_axil_rvalid", "tdo", "scan_out"
  };

  function automatic logic [15:0] watched_value(int index);
    unique case (index)
      0:  return {15'd0, hdr_in_tready};
      1:  return {15'd0, hdr_out_tvalid};
      2:  return {15'd0, miss_req_valid};
      3:  return {15'd0, fill_ready};
      4:  return {15'd0, s_axil_awready};
      5:  return {15'd0, s_axil_wready};
      6:  return {15'd0, s_axil_arready};
      7:  return {15'd0, s_axil_bvalid};
      8:  return {15'd0, s_axil_rvalid};
      9:  return {15'd0, tdo};
      default: return scan_out;
    endcase
  endfunction

  // Each output is watched on the falling edge of its clock from the time
  // that its domain has left reset. tdo is watched from the assertion of
  // trst_n, before any tck edge, on the falling edges of clk while tck is
  // stopped and of tck once it runs.
  bit main_out;
  bit lite_out;
  bit tap_out;
  int samples [WATCHED];
  int unknown [WATCHED];
  realtime first_unknown [WATCHED];

  function automatic bit domain_out(int index);
    if (index == TDO) begin
      return tap_out;
    end
    if (index >= FIRST_LITE && index <= LAST_LITE) begin
      return lite_out;
    end
    return main_out;
  endfunction

  task automatic sample(int first, int last);
    for (int index = first; index <= last; index++) begin
      if (domain_out(index)) begin
        samples[index]++;
        if ($isunknown(watched_value(index))) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    sample(0, FIRST_LITE - 1);
    sample(SCAN_OUT, SCAN_OUT);
    if (!tck_start) begin
      sample(TDO, TDO);
    end
  end

  always @(negedge clk_lite) begin
    sample(FIRST_LITE, LAST_LITE);
  end

  always @(negedge tck) begin
    sample(TDO, TDO);
  end

  // SEQUENCE
  int passed = 0;
  int failed = 0;

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end

    // Each reset falls from unknown at power-up, so the asynchronous ones
    // see an edge.
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    trst_n = 1'b0;
    tap_out = 1'b1;

    // tck stays stopped for a while after trst_n falls, so tdo is seen
    // without any tck edge.
    fork
      begin
        repeat (TCK_STOPPED_CYCLES) @(posedge clk);
        tck_start = 1'b1;
      end
    join_none

    // The integration notes' power-up order: trst_n held, the other two
    // released once the clocks run, in either order.
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    lite_rst_n = 1'b1;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        main_out = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_lite);
        lite_out = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        trst_n = 1'b1;
      end
    join

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge tck);

    // RESULTS
    for (int index = 0; index < WATCHED; index++) begin
      if (samples[index] == 0) begin
        $display("FAIL %s: never sampled", name[index]);
        failed++;
      end else if (unknown[index] != 0) begin
        $display("FAIL %s: unknown in %0d of %0d samples, first at %.3f ns",
                 name[index], unknown[index], samples[index], first_unknown[index]);
        failed++;
      end else begin
        $display("PASS %s: known in all %0d samples, ends at %0h",
                 name[index], samples[index], watched_value(index));
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
