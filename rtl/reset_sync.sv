// Reset synchronizer with a clock-edge copy for the flops and a fast copy for the ports.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,     // every flop of the domain, changes only after a clock edge
  output logic rst_fast_n     // ready and valid outputs, falls at once
);

  logic [1:0] stages;
  logic [1:0] hold;

  // Any assertion, even without a clock, clears the stages at once and keeps
  // stages[1] low until the second edge after the release.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // The flops take the reset from this two-flop chain, so its assertion
  // reaches every flop of the domain as a timed path, at one clock edge.
  // stages[1] stays low for at least one whole edge, and hold[0] resolves
  // before hold[1] takes it.
  always_ff @(posedge clk) begin
    hold <= {hold[0], stages[1]};
  end

  assign rst_out_n = hold[1];
  assign rst_fast_n = stages[1] & hold[1];

endmodule
