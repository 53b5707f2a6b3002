// Behavioural model of the 256-word by 128-bit single-port SRAM macro.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // FAULT INJECTION
  // +stuck_ram names one instance, which then reads bit 127 of every word as
  // 1. In the key store's third macro of a way that bit is reserved, so only
  // the BIST sees the fault.
  string stuck_ram;
  logic [127:0] stuck_mask;

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck_mask = '0;
    if ($value$plusargs("stuck_ram=%s", stuck_ram) && contains($sformatf("%m"), stuck_ram)) begin
      stuck_mask[127] = 1'b1;
    end
  end

  // Read before write: a write cycle returns the old word.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | stuck_mask;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
