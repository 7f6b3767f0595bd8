// Falling-edge register for a level that can change between clock edges.
module acq_sample_fall (
  input      clk,
  input      d,
  output reg q
);

  always @(negedge clk)
    q <= d;

endmodule
