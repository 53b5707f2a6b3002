// A 256x128 macro model whose word 90 holds bit 77 at one.
module fakeram_256x128_stuck (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam logic [7:0] STUCK_WORD = 8'd90;
  localparam int STUCK_BIT = 77;

  logic [127:0] stored;

  always_comb begin
    stored = wd_in;
    if (addr_in == STUCK_WORD) begin
      stored[STUCK_BIT] = 1'b1;
    end
  end

  fakeram_256x128 u_model (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (stored),
    .rd_out  (rd_out)
  );

endmodule
