// Plays the chain flush of the block's STIL description on the netlist and checks every scan cell.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_INT = 32'h7FFF_FFFF;

  // PORTS
  logic          clk = 1'b0;
  logic          clk_lite = 1'b0;
  logic          rst_n = 1'b0;
  logic          lite_rst_n = 1'b0;
  logic          tck = 1'b0;
  logic          trst_n = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  wire           tdo;
  logic          hdr_in_tvalid = 1'b0;
  wire           hdr_in_tready;
  logic [511:0]  hdr_in_tdata = '0;
  logic [383:0]  hdr_in_tuser = '0;
  logic          hdr_in_tlast = 1'b0;
  wire           hdr_out_tvalid;
  logic          hdr_out_tready = 1'b0;
  wire  [511:0]  hdr_out_tdata;
  wire  [71:0]   hdr_out_tuser;
  wire           hdr_out_tlast;
  wire           miss_req_valid;
  logic          miss_req_ready = 1'b0;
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
  logic          s_axil_bready = 1'b0;
  wire  [1:0]    s_axil_bresp;
  logic          s_axil_arvalid = 1'b0;
  wire           s_axil_arready;
  logic [15:0]   s_axil_araddr = '0;
  wire           s_axil_rvalid;
  logic          s_axil_rready = 1'b0;
  wire  [31:0]   s_axil_rdata;
  wire  [1:0]    s_axil_rresp;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  talc_fcap dut (.*);

  // The cells of each chain in STIL order, as the netlist shows them at QN
  scan_cells cells ();

  // PORT CODES
  task automatic drive(input int code, input logic level);
    case (code)
      0: clk = level;
      1: clk_lite = level;
      2: rst_n = level;
      3: lite_rst_n = level;
      4: tck = level;
      5: trst_n = level;
      6: tms = level;
      7: tdi = level;
      9: scan_en = level;
      default: begin
        if (code >= 16 && code < 16 + CHAINS) begin
          scan_in[code - 16] = level;
        end else begin
          $fatal(1, "no input with code %0d", code);
        end
      end
    endcase
  endtask

  function automatic logic observed(int code);
    if (code == 8) begin
      return tdo;
    end
    if (code >= 32 && code < 32 + CHAINS) begin
      return scan_out[code - 32];
    end
    $fatal(1, "no output with code %0d", code);
  endfunction

  // PLAYER
  int length [CHAINS];
  int strobed [CHAINS];
  int strobe_misses [CHAINS];
  int first_strobe_miss [CHAINS];
  int cell_checks [CHAINS];
  int cell_misses [CHAINS];
  int first_cell_miss [CHAINS];
  int tdo_strobes = 0;
  int tdo_misses = 0;
  int vectors = 0;
  int passed = 0;
  int failed = 0;

  initial begin
    string path;
    string kind;
    string expected_cells;
    int file;
    int period;
    int at;
    int code;
    int chain;
    int count;
    int level;
    int longest;
    int shortest;
    realtime start;
    realtime next_start;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no vector file given (+vectors=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      strobed[k] = 0;
      strobe_misses[k] = 0;
      first_strobe_miss[k] = -1;
      cell_checks[k] = 0;
      cell_misses[k] = 0;
      first_cell_miss[k] = -1;
    end

    next_start = 10.0;
    kind = "";
    while (kind != "end") begin
      if ($fscanf(file, "%s", kind) != 1) begin
        $fatal(1, "%s ends without its end line", path);
      end
      case (kind)
        "k": begin
          void'($fscanf(file, "%d %d", chain, count));
          length[chain] = count;
        end
        "v": begin
          void'($fscanf(file, "%d", period));
          #(next_start - $realtime);
          start = next_start;
          next_start = start + period / 1000.0;
          vectors++;
        end
        "d": begin
          void'($fscanf(file, "%d %d %d", at, code, level));
          #(start + at / 1000.0 - $realtime);
          drive(code, level[0]);
        end
        "e": begin
          void'($fscanf(file, "%d %d %d", at, code, level));
          #(start + at / 1000.0 - $realtime);
          if (code == 8) begin
            tdo_strobes++;
            if (observed(code) !== level[0]) begin
              tdo_misses++;
              $display("note: tdo %b in vector %0d, expected %0d", observed(code), vectors, level);
            end
          end else begin
            chain = code - 32;
            strobed[chain]++;
            if (observed(code) !== level[0]) begin
              strobe_misses[chain]++;
              if (first_strobe_miss[chain] < 0) begin
                first_strobe_miss[chain] = vectors;
              end
            end
          end
        end
        "c": begin
          void'($fscanf(file, "%d %d %s", chain, count, expected_cells));
          // Cells are read once the vector is over and every tree has clocked
          #(next_start - $realtime);
          for (int position = 0; position < count; position++) begin
            if (expected_cells[position] == "x") continue;
            cell_checks[chain]++;
            if (cells.qn[chain][position] !== (expected_cells[position] == "1")) begin
              cell_misses[chain]++;
              if (first_cell_miss[chain] < 0) begin
                first_cell_miss[chain] = position;
              end
            end
          end
        end
        "end": ;
        default: $fatal(1, "unknown line '%s' in %s", kind, path);
      endcase
    end
    $fclose(file);
    #(next_start - $realtime);

    // RESULTS
    if (tdo_strobes == 0 || tdo_misses != 0) begin
      $display("FAIL test setup: %0d of %0d tdo strobes wrong", tdo_misses, tdo_strobes);
      failed++;
    end else begin
      $display("PASS test setup: SCAN_MODE loaded, %0d tdo strobes", tdo_strobes);
      passed++;
    end
    longest = 0;
    shortest = MAX_INT;
    for (int k = 0; k < CHAINS; k++) begin
      longest = length[k] > longest ? length[k] : longest;
      shortest = length[k] < shortest ? length[k] : shortest;
      if (length[k] == 0) begin
        $display("FAIL chain %0d: not in the STIL description", k);
        failed++;
      end else if (strobe_misses[k] != 0 || cell_misses[k] != 0 || strobed[k] == 0 || cell_checks[k] == 0) begin
        $display("FAIL chain %0d: %0d cells, %0d of %0d scan_out strobes wrong (first in vector %0d), %0d of %0d cell values wrong (first at cell %0d)",
                 k, length[k], strobe_misses[k], strobed[k], first_strobe_miss[k],
                 cell_misses[k], cell_checks[k], first_cell_miss[k]);
        failed++;
      end else begin
        $display("PASS chain %0d: %0d cells, %0d scan_out strobes, %0d cell values", k, length[k], strobed[k], cell_checks[k]);
        passed++;
      end
    end
    if (shortest > 0) begin
      $display("chain lengths: %0d to %0d cells, longest %.2f%% above shortest",
               shortest, longest, 100.0 * (longest - shortest) / shortest);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
