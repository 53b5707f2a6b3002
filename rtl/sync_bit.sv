// Two-flop synchronizer for a single-bit level.
module sync_bit #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= RESET_VALUE;
      second <= RESET_VALUE;
    end else begin
      first <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
