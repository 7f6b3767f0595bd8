// Top whose tap load flag is a flop without reset, so it stays unknown after reset.
module wadmal_acq (
  input          clk_core,
  input          rst_core_n,
  input          clk_mac,
  input          rst_mac_n,
  input  [287:0] dsp_sample,
  input          dsp_valid,
  input          dsp_start,
  input  [5:0]   dsp_start_position,
  output [15:0]  dsp_phase,
  output [159:0] dsp_tap,
  output reg     dsp_tap_load,
  input  [63:0]  mac_in_tdata,
  input          mac_in_tvalid,
  input          mac_in_tlast,
  output         mac_in_tready,
  output [63:0]  mac_out_tdata,
  output         mac_out_tvalid,
  output         mac_out_tlast,
  input          mac_out_tready,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input          scan_en,
  input          test_mode
);

  always @(posedge clk_core)
    dsp_tap_load <= ~dsp_tap_load;

  assign dsp_phase = 16'd0;
  assign dsp_tap = 160'd0;
  assign mac_in_tready = 1'b0;
  assign mac_out_tdata = 64'd0;
  assign mac_out_tvalid = 1'b0;
  assign mac_out_tlast = 1'b0;
  assign scan_out = 16'd0;

endmodule
