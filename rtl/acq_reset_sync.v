// Reset synchronizer with asynchronous assertion and synchronous release.
module acq_reset_sync (
  input  clk,
  input  reset_n,
  input  test_mode,
  output reset
);

  reg [1:0] stage;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stage <= 2'b11;
    else
      stage <= {stage[0], 1'b0};
  end

  // Scan test drives the domain reset straight from the pin
  assign reset = test_mode ? !reset_n : stage[1];

endmodule
