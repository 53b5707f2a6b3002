// A 64x256 macro model whose word 43 holds bit 200 at zero.
module fakeram7_64x256_stuck (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam logic [5:0] STUCK_WORD = 6'd43;
  localparam int STUCK_BIT = 200;

  logic [255:0] stored;

  always_comb begin
    stored = wd_in;
    if (addr_in == STUCK_WORD) begin
      stored[STUCK_BIT] = 1'b0;
    end
  end

  fakeram7_64x256 u_model (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (stored),
    .rd_out  (rd_out)
  );

endmodule
