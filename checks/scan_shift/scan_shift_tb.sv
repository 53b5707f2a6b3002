// Shifts a known stream through all sixteen scan chains of the netlist at once.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int STREAM = 512;       // bits shifted in behind each chain's fill
  localparam int WALK_START = 384;   // the walking one starts here in chain 0
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime TCK_PERIOD = 20.0;

  // CLOCKS
  // The tester drives clk and clk_lite alike in shift, rising together.
  logic clk = 1'b0;
  logic clk_lite = 1'b0;
  logic tck = 1'b0;

  always begin
    #(SHIFT_PERIOD / 2);
    clk = ~clk;
    clk_lite = clk;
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
  // TMS and TDI change on the falling edge of tck.
  task automatic tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
  endtask

  task automatic load_instruction(input logic [3:0] code);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // STREAM
  // A repeating 0011 shows every stage's inversion and both transitions.
  // The single one behind it comes three bits later in each chain than in
  // the one before, so a chain on the wrong port shows.
  function automatic logic stream_bit(int chain, int index);
    if (index < WALK_START) begin
      return index[1];
    end
    return index == WALK_START + 3 * chain;
  endfunction

  // CHAIN LIST
  int length [CHAINS];
  int lockups [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int latches;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain lengths given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, latches) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        lockups[chain] = latches;
      end
    end
    $fclose(file);
  end

  // SHIFT
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int passed = 0;
  int failed = 0;

  initial begin
    int longest;
    int shortest;
    logic expected;

    // Each reset falls from unknown at power-up.
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (2) @(posedge tck);
    trst_n = 1'b1;

    // SCAN_MODE stays selected while the TAP idles.
    load_instruction(talc_pkg::IR_SCAN_MODE);
    repeat (4) @(posedge clk);

    longest = 0;
    shortest = 1 << 30;
    for (int k = 0; k < CHAINS; k++) begin
      longest = length[k] > longest ? length[k] : longest;
      shortest = length[k] < shortest ? length[k] : shortest;
      compared[k] = 0;
      mismatches[k] = 0;
      first_miss[k] = -1;
    end

    // Bit i enters before edge i + 1 and, through L inverting stages, shows
    // at scan_out after edge i + L.
    @(negedge clk);
    scan_en = 1'b1;
    for (int edges = 0; edges <= longest + STREAM; edges++) begin
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        index = edges - length[k];
        if (length[k] > 0 && index >= 0 && index < STREAM) begin
          expected = stream_bit(k, index) ^ length[k][0];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_miss[k] < 0) begin
              first_miss[k] = index;
            end
          end
        end
        scan_in[k] = edges < STREAM ? stream_bit(k, edges) : 1'b0;
      end
      @(negedge clk);
    end
    scan_en = 1'b0;

    // RESULTS
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0) begin
        $display("FAIL chain %0d: not in the chain list", k);
        failed++;
      end else if (mismatches[k] != 0 || compared[k] != STREAM) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, the first at stream bit %0d",
                 k, length[k], mismatches[k], compared[k], first_miss[k]);
        failed++;
      end else begin
        $display("PASS chain %0d: %0d flops, %0d lockup latches, %0d bits through",
                 k, length[k], lockups[k], compared[k]);
        passed++;
      end
    end
    if (shortest > 0) begin
      $display("chain lengths: %0d to %0d flops, longest %.2f%% above shortest",
               shortest, longest, 100.0 * (longest - shortest) / shortest);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
