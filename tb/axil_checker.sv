module axil_checker (
  input  logic clk,
  input  logic enable,
  input  logic lite_reset,
  input  logic awvalid,
  input  logic awready,
  input  logic wvalid,
  input  logic wready,
  input  logic bvalid,
  input  logic bready,
  input  logic arvalid,
  input  logic arready,
  input  logic rvalid,
  input  logic rready,
  output int   errors
);

  int addresses = 0;
  int data = 0;
  int responses = 0;
  int reads = 0;
  int read_responses = 0;

  initial errors = 0;

  task automatic fail(input string reason);
    errors++;
    if (errors <= 5)
      $display("BENCH FAIL: %t: AXI4-Lite: %s", $realtime, reason);
  endtask

  always @(posedge clk) begin
    if (!enable || lite_reset) begin
      addresses = 0;
      data = 0;
      responses = 0;
      reads = 0;
      read_responses = 0;
    end else begin
      if (bvalid === 1'b1 && (responses >= addresses || responses >= data))
        fail("write response before its address and data");
      if (rvalid === 1'b1 && read_responses >= reads)
        fail("read response before its address");
      if (awvalid && awready)
        addresses++;
      if (wvalid && wready)
        data++;
      if (arvalid && arready)
        reads++;
      if (bvalid && bready)
        responses++;
      if (rvalid && rready)
        read_responses++;
    end
  end

endmodule
