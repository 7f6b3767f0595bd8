// Two-flop synchronizer for a flush request that rises asynchronously and falls on the local clock.
module acq_flush_sync (
  input  clk,
  input  request,
  input  test_mode,
  output flush
);

  reg [1:0] stage;

  // The request falls only just after an edge of clk, so clearing on its fall acts like a
  // synchronous clear and the flush ends in the same cycle as the request.
  always @(posedge clk or negedge request) begin
    if (!request)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // Scan test drives the flush straight from the request
  assign flush = test_mode ? request : stage[1];

endmodule
