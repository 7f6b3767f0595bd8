// Clock gate around the kit's integrated clock gating cell.
module acq_clock_gate (
  input  clk,
  input  enable,
  input  reset,
  input  test_mode,
  output gated_clk
);

  // Held open during reset so that synchronous resets reach the gated flops
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
