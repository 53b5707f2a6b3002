// Wrapper of a 256x128 SRAM macro with its BIST port and test-mode access.
module sram_256x128 #(
  // verilator lint_off UNUSEDPARAM
  parameter int INDEX = 0             // BIST order, named only in the test descriptions
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         test_mode,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // MACRO INPUTS
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  assign ram_ce = bist_active ? bist_ce : ce;
  assign ram_we = bist_active ? bist_we : we;
  assign ram_addr = bist_active ? bist_addr : addr;
  assign ram_wdata = bist_active ? {128{bist_value}} : wdata;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // BIST COMPARE
  logic expected;
  logic mismatch;
  logic fail_q;

  // Reduce the read word before the expected bit selects, so the expected
  // flop drives one gate instead of every data bit.
  assign mismatch = expected ? !(&ram_rdata) : |ram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      expected <= bist_value;
      if (bist_clear) begin
        fail_q <= 1'b0;
      end else if (bist_check && mismatch) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign bist_fail = fail_q;

  // TEST-MODE OBSERVATION AND BYPASS
  logic [31:0] folded;
  logic [31:0] observe_q;
  logic [31:0] bypass_q;

  always_comb begin
    folded = {22'd0, ram_ce, ram_we, ram_addr};
    for (int word = 0; word < 4; word++) begin
      folded = folded ^ ram_wdata[32*word +: 32];
    end
  end

  // The bypass register loads the compacted inputs in test mode. This keeps
  // both scan-only registers on a path that synthesis retains, and a
  // multi-cycle capture sees written data return as read data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observe_q <= 32'd0;
      bypass_q <= 32'd0;
    end else if (test_mode) begin
      observe_q <= folded;
      bypass_q <= observe_q;
    end
  end

  assign rdata = test_mode ? {4{bypass_q}} : ram_rdata;

endmodule
