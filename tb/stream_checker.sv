module stream_checker #(
  parameter int WIDTH = 8,
  parameter string NAME = "stream",
  parameter bit TWO_BEATS = 1'b0
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             source_reset,  // a held beat may be withdrawn
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  input  logic             last,
  output int               errors
);

  logic             held = 1'b0;
  logic [WIDTH-1:0] held_payload;
  logic             held_last;
  logic             second_due = 1'b0;

  initial
    errors = 0;

  task automatic fail(input string reason);
    errors++;
    if (errors <= 5)
      $display("BENCH FAIL: %t: %s: %s", $realtime, NAME, reason);
  endtask

  always @(posedge clk) begin
    if (!enable || source_reset) begin
      held <= 1'b0;
      second_due <= 1'b0;
    end else begin
      if ($isunknown(valid) || $isunknown(ready))
        fail("valid or ready unknown");

      // Held beat
      if (held) begin
        if (valid !== 1'b1)
          fail("valid dropped before the handshake");
        else if (payload !== held_payload || last !== held_last)
          fail("payload changed before the handshake");
      end
      held <= valid === 1'b1 && ready !== 1'b1;
      held_payload <= payload;
      held_last <= last;

      // Two beats a packet
      if (valid === 1'b1 && ready === 1'b1) begin
        if ($isunknown(payload) || $isunknown(last))
          fail("transfer with unknown payload");
        if (TWO_BEATS) begin
          if (last !== second_due)
            fail(second_due ? "first beat where the second was due" : "lone last beat");
          second_due <= !last;
        end
      end
    end
  end

endmodule
