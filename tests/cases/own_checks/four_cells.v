// Four-cell top, half of its cells SLVT.
module wadmal_acq (clk_core, dsp_valid, dsp_start, dsp_tap_load);
  input clk_core;
  input dsp_valid;
  input dsp_start;
  output dsp_tap_load;
  wire both;
  wire either;
  wire flag;

  AND2x2_ASAP7_75t_SL _1_ (.A(dsp_valid), .B(dsp_start), .Y(both));
  OR2x2_ASAP7_75t_SL _2_ (.A(dsp_valid), .B(dsp_start), .Y(either));
  XOR2x1_ASAP7_75t_L _3_ (.A(both), .B(either), .Y(flag));
  DFFHQNx1_ASAP7_75t_L _4_ (.CLK(clk_core), .D(flag), .QN(dsp_tap_load));
  TAPCELL_ASAP7_75t_L _5_ ();
endmodule
