// Latch around the kit's cell, open while its clock is high and holding from each falling edge to
// the next rising edge. A flop clocked on the rising edge takes the level held before it opens.
module acq_latch_high (
  input  clk,
  input  d,
  output q
);

  DHLx1_ASAP7_75t_L u_cell (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
