###############################################################################
# Created by write_sdc
###############################################################################
current_design wadmal_acq
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 888.8890 [get_ports {clk_core}]
set_clock_uncertainty -setup 30.0000 clk_core
set_clock_uncertainty -hold 8.0000 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_mac -period 3215.0200 [get_ports {clk_mac}]
set_clock_uncertainty -setup 30.0000 clk_mac
set_clock_uncertainty -hold 8.0000 clk_mac
set_propagated_clock [get_clocks {clk_mac}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[0]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[100]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[100]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[101]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[101]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[102]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[102]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[103]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[103]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[104]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[104]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[105]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[105]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[106]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[106]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[107]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[107]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[108]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[108]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[109]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[109]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[10]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[110]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[110]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[111]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[111]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[112]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[112]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[113]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[113]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[114]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[114]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[115]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[115]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[116]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[116]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[117]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[117]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[118]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[118]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[119]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[119]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[11]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[120]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[120]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[121]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[121]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[122]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[122]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[123]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[123]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[124]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[124]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[125]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[125]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[126]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[126]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[127]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[127]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[128]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[128]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[129]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[129]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[12]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[130]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[130]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[131]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[131]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[132]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[132]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[133]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[133]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[134]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[134]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[135]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[135]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[136]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[136]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[137]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[137]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[138]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[138]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[139]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[139]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[13]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[140]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[140]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[141]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[141]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[142]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[142]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[143]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[143]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[144]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[144]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[145]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[145]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[146]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[146]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[147]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[147]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[148]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[148]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[149]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[149]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[14]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[150]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[150]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[151]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[151]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[152]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[152]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[153]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[153]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[154]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[154]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[155]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[155]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[156]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[156]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[157]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[157]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[158]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[158]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[159]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[159]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[15]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[160]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[160]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[161]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[161]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[162]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[162]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[163]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[163]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[164]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[164]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[165]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[165]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[166]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[166]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[167]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[167]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[168]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[168]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[169]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[169]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[16]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[170]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[170]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[171]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[171]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[172]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[172]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[173]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[173]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[174]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[174]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[175]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[175]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[176]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[176]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[177]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[177]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[178]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[178]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[179]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[179]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[17]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[180]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[180]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[181]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[181]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[182]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[182]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[183]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[183]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[184]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[184]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[185]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[185]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[186]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[186]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[187]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[187]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[188]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[188]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[189]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[189]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[18]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[190]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[190]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[191]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[191]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[192]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[192]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[193]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[193]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[194]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[194]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[195]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[195]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[196]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[196]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[197]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[197]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[198]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[198]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[199]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[199]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[19]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[1]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[200]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[200]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[201]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[201]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[202]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[202]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[203]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[203]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[204]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[204]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[205]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[205]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[206]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[206]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[207]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[207]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[208]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[208]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[209]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[209]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[20]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[210]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[210]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[211]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[211]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[212]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[212]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[213]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[213]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[214]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[214]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[215]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[215]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[216]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[216]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[217]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[217]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[218]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[218]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[219]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[219]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[21]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[220]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[220]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[221]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[221]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[222]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[222]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[223]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[223]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[224]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[224]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[225]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[225]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[226]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[226]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[227]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[227]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[228]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[228]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[229]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[229]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[22]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[230]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[230]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[231]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[231]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[232]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[232]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[233]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[233]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[234]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[234]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[235]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[235]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[236]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[236]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[237]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[237]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[238]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[238]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[239]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[239]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[23]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[240]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[240]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[241]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[241]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[242]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[242]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[243]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[243]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[244]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[244]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[245]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[245]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[246]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[246]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[247]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[247]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[248]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[248]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[249]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[249]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[24]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[250]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[250]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[251]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[251]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[252]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[252]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[253]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[253]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[254]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[254]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[255]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[255]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[256]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[256]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[257]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[257]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[258]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[258]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[259]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[259]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[25]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[260]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[260]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[261]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[261]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[262]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[262]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[263]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[263]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[264]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[264]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[265]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[265]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[266]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[266]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[267]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[267]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[268]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[268]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[269]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[269]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[26]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[270]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[270]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[271]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[271]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[272]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[272]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[273]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[273]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[274]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[274]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[275]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[275]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[276]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[276]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[277]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[277]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[278]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[278]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[279]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[279]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[27]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[280]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[280]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[281]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[281]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[282]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[282]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[283]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[283]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[284]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[284]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[285]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[285]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[286]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[286]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[287]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[287]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[28]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[29]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[2]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[30]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[31]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[32]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[33]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[34]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[35]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[36]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[37]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[38]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[39]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[3]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[40]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[41]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[42]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[43]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[44]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[45]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[46]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[47]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[48]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[49]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[4]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[50]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[51]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[52]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[53]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[54]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[55]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[56]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[57]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[58]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[59]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[5]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[60]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[61]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[62]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[63]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[64]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[64]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[65]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[65]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[66]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[66]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[67]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[67]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[68]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[68]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[69]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[69]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[6]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[70]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[70]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[71]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[71]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[72]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[72]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[73]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[73]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[74]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[74]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[75]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[75]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[76]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[76]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[77]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[77]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[78]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[78]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[79]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[79]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[7]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[80]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[80]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[81]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[81]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[82]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[82]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[83]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[83]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[84]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[84]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[85]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[85]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[86]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[86]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[87]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[87]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[88]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[88]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[89]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[89]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[8]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[90]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[90]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[91]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[91]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[92]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[92]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[93]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[93]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[94]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[94]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[95]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[95]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[96]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[96]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[97]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[97]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[98]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[98]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[99]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[99]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[9]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_sample[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start_position[0]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start_position[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start_position[1]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start_position[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start_position[2]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start_position[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start_position[3]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start_position[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start_position[4]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start_position[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start_position[5]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_start_position[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_valid}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[0]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[10]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[11]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[12]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[13]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[14]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[15]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[16]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[17]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[18]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[19]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[1]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[20]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[21]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[22]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[23]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[24]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[25]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[26]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[27]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[28]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[29]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[2]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[30]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[31]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[32]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[33]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[34]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[35]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[36]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[37]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[38]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[39]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[3]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[40]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[41]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[42]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[43]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[44]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[45]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[46]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[47]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[48]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[49]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[4]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[50]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[51]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[52]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[53]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[54]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[55]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[56]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[57]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[58]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[59]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[5]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[60]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[61]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[62]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[63]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[6]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[7]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[8]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[9]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tlast}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tlast}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tvalid}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tready}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tready}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 355.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_in[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[10]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[11]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[12]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[13]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[14]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[15]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[5]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[6]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[7]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[8]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[9]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_phase[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[100]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[100]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[101]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[101]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[102]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[102]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[103]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[103]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[104]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[104]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[105]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[105]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[106]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[106]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[107]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[107]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[108]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[108]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[109]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[109]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[10]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[110]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[110]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[111]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[111]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[112]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[112]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[113]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[113]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[114]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[114]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[115]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[115]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[116]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[116]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[117]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[117]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[118]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[118]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[119]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[119]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[11]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[120]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[120]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[121]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[121]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[122]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[122]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[123]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[123]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[124]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[124]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[125]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[125]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[126]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[126]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[127]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[127]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[128]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[128]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[129]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[129]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[12]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[130]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[130]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[131]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[131]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[132]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[132]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[133]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[133]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[134]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[134]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[135]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[135]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[136]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[136]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[137]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[137]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[138]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[138]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[139]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[139]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[13]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[140]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[140]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[141]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[141]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[142]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[142]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[143]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[143]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[144]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[144]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[145]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[145]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[146]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[146]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[147]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[147]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[148]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[148]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[149]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[149]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[14]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[150]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[150]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[151]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[151]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[152]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[152]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[153]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[153]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[154]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[154]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[155]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[155]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[156]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[156]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[157]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[157]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[158]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[158]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[159]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[159]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[15]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[16]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[17]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[18]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[19]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[20]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[21]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[22]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[23]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[24]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[25]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[26]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[27]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[28]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[29]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[30]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[31]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[32]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[33]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[34]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[35]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[36]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[37]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[38]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[39]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[40]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[41]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[42]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[43]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[44]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[45]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[46]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[47]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[48]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[49]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[50]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[51]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[52]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[53]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[54]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[55]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[56]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[57]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[58]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[59]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[5]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[60]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[61]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[62]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[63]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[64]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[65]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[66]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[67]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[68]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[69]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[6]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[70]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[71]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[72]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[73]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[74]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[75]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[76]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[77]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[78]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[79]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[7]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[80]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[81]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[82]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[83]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[84]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[85]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[86]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[87]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[88]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[89]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[8]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[90]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[91]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[92]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[93]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[94]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[95]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[96]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[96]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[97]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[97]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[98]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[98]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[99]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[99]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[9]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap_load}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {dsp_tap_load}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tready}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_in_tready}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[0]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[10]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[11]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[12]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[13]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[14]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[15]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[16]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[17]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[18]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[19]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[1]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[20]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[21]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[22]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[23]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[24]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[25]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[26]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[27]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[28]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[29]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[2]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[30]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[31]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[32]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[33]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[34]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[35]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[36]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[37]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[38]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[39]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[3]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[40]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[41]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[42]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[43]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[44]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[45]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[46]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[47]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[48]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[49]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[4]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[50]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[51]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[52]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[53]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[54]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[55]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[56]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[57]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[58]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[59]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[5]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[60]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[61]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[62]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[63]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[6]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[7]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[8]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[9]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tlast}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tlast}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tvalid}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {mac_out_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mac}] -min -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 1600.0000 -clock [get_clocks {clk_mac}] -max -add_delay -reference_pin [get_pins {u_status_tx.mac_out_tdata[53]$_SDFFE_PP0P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.gen_lane[0].u_lane.gen_lag[8].auto_acc[3]$_SDFF_PP0_/CLK}] [get_ports {scan_out[9]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_fifo_out.storage[0][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][48]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][49]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][50]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][51]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][52]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][53]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][54]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][55]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][56]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][48]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][49]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][50]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][51]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][52]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][53]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][54]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][55]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][56]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][48]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][49]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][50]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][51]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][52]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][53]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][54]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][55]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][56]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][48]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][49]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][50]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][51]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][52]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][53]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][54]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][55]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][56]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][9]$_DFFE_PP_}]]\
    -to [get_clocks {clk_mac}] 888.8890
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_fifo_in.storage[0][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][9]$_DFFE_PP_}]]\
    -to [get_clocks {clk_core}] 888.8890
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -to [list [get_pins {u_reset_core_mac.stage[0]$_DFF_PN1_/SETN}]\
           [get_pins {u_reset_core_mac.stage[1]$_DFF_PN1_/SETN}]] 888.8890
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -to [list [get_pins {u_fifo_in.u_sync_read_flush.stage_1$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[3]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[3]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_flush.stage_1$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_write_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_write_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_write_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_sync_reset_mac.stage_1$_DFF_P_/D}]] 888.8890
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -through [list [get_pins {u_reset_core_mac.stage[0]$_DFF_PN1_/QN}]\
           [get_pins {u_reset_core_mac.stage[1]$_DFF_PN1_/QN}]] 3215.0200
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_mac}]\
    -to [list [get_pins {u_fifo_in.u_sync_read_flush.stage_1$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[3]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[3]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_flush.stage_1$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_write_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_write_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_write_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_sync_reset_mac.stage_1$_DFF_P_/D}]] 888.8890
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_core_n}]\
    -to [get_pins {u_fifo_in.wr_open$_DFF_P_/D}] 888.8890
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_core_n}]\
    -to [list [get_pins {u_flush_core_mac.stage[0]$_DFF_PN0_/RESETN}]\
           [get_pins {u_flush_core_mac.stage[1]$_DFF_PN0_/RESETN}]] 888.8890
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_core_n}]\
    -to [list [get_pins {u_reset_core.stage[0]$_DFF_PN1_/SETN}]\
           [get_pins {u_reset_core.stage[1]$_DFF_PN1_/SETN}]\
           [get_pins {u_reset_core_mac.stage[0]$_DFF_PN1_/SETN}]\
           [get_pins {u_reset_core_mac.stage[1]$_DFF_PN1_/SETN}]] 888.8890
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_mac_n}]\
    -to [list [get_pins {u_reset_mac.stage[0]$_DFF_PN1_/SETN}]\
           [get_pins {u_reset_mac.stage[1]$_DFF_PN1_/SETN}]] 888.8890
set_false_path -hold\
    -from [list [get_cells {u_fifo_out.storage[0][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][48]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][49]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][50]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][51]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][52]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][53]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][54]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][55]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][56]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[0][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][48]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][49]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][50]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][51]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][52]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][53]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][54]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][55]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][56]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[1][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][48]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][49]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][50]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][51]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][52]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][53]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][54]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][55]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][56]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[2][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][48]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][49]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][50]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][51]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][52]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][53]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][54]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][55]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][56]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_out.storage[3][9]$_DFFE_PP_}]]\
    -to [get_clocks {clk_mac}]
set_false_path -hold\
    -from [list [get_cells {u_fifo_in.storage[0][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[0][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[1][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[2][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[3][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[4][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[5][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[6][9]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][0]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][10]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][11]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][12]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][13]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][14]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][15]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][16]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][17]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][18]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][19]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][1]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][20]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][21]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][22]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][23]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][24]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][25]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][26]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][27]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][28]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][29]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][2]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][30]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][31]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][32]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][33]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][34]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][35]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][36]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][37]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][38]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][39]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][3]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][40]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][41]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][42]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][43]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][44]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][45]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][46]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][47]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][4]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][5]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][60]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][61]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][62]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][63]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][64]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][6]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][7]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][8]$_DFFE_PP_}]\
           [get_cells {u_fifo_in.storage[7][9]$_DFFE_PP_}]]\
    -to [get_clocks {clk_core}]
set_false_path -hold\
    -from [get_clocks {clk_core}]\
    -to [list [get_pins {u_fifo_in.u_sync_read_flush.stage_1$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[3]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[3]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_flush.stage_1$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_write_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_write_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_write_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_reset_core_mac.stage[0]$_DFF_PN1_/SETN}]\
           [get_pins {u_reset_core_mac.stage[1]$_DFF_PN1_/SETN}]\
           [get_pins {u_sync_reset_mac.stage_1$_DFF_P_/D}]]
set_false_path -hold\
    -from [get_clocks {clk_core}]\
    -through [list [get_pins {u_reset_core_mac.stage[0]$_DFF_PN1_/QN}]\
           [get_pins {u_reset_core_mac.stage[1]$_DFF_PN1_/QN}]]
set_false_path -hold\
    -from [get_clocks {clk_mac}]\
    -to [list [get_pins {u_fifo_in.u_sync_read_flush.stage_1$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_read_pointer.stage_1[3]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_fifo_in.u_sync_write_pointer.stage_1[3]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_flush.stage_1$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_read_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_write_pointer.stage_1[0]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_write_pointer.stage_1[1]$_DFF_P_/D}]\
           [get_pins {u_fifo_out.u_sync_write_pointer.stage_1[2]$_DFF_P_/D}]\
           [get_pins {u_sync_reset_mac.stage_1$_DFF_P_/D}]]
set_false_path -hold\
    -from [get_ports {rst_core_n}]\
    -to [list [get_pins {u_fifo_in.wr_open$_DFF_P_/D}]\
           [get_pins {u_flush_core_mac.stage[0]$_DFF_PN0_/RESETN}]\
           [get_pins {u_flush_core_mac.stage[1]$_DFF_PN0_/RESETN}]\
           [get_pins {u_reset_core.stage[0]$_DFF_PN1_/SETN}]\
           [get_pins {u_reset_core.stage[1]$_DFF_PN1_/SETN}]\
           [get_pins {u_reset_core_mac.stage[0]$_DFF_PN1_/SETN}]\
           [get_pins {u_reset_core_mac.stage[1]$_DFF_PN1_/SETN}]]
set_false_path -hold\
    -from [get_ports {rst_mac_n}]\
    -to [list [get_pins {u_reset_mac.stage[0]$_DFF_PN1_/SETN}]\
           [get_pins {u_reset_mac.stage[1]$_DFF_PN1_/SETN}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {dsp_tap_load}]
set_load -pin_load 10.0000 [get_ports {mac_in_tready}]
set_load -pin_load 10.0000 [get_ports {mac_out_tlast}]
set_load -pin_load 10.0000 [get_ports {mac_out_tvalid}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[15]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[14]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[13]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[12]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[11]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[10]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[9]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[8]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[7]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[6]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[5]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[4]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[3]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[2]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[1]}]
set_load -pin_load 5.0000 [get_ports {dsp_phase[0]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[159]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[158]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[157]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[156]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[155]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[154]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[153]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[152]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[151]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[150]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[149]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[148]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[147]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[146]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[145]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[144]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[143]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[142]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[141]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[140]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[139]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[138]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[137]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[136]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[135]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[134]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[133]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[132]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[131]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[130]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[129]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[128]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[127]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[126]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[125]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[124]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[123]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[122]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[121]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[120]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[119]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[118]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[117]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[116]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[115]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[114]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[113]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[112]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[111]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[110]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[109]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[108]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[107]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[106]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[105]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[104]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[103]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[102]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[101]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[100]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[99]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[98]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[97]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[96]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[95]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[94]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[93]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[92]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[91]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[90]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[89]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[88]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[87]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[86]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[85]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[84]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[83]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[82]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[81]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[80]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[79]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[78]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[77]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[76]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[75]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[74]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[73]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[72]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[71]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[70]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[69]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[68]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[67]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[66]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[65]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[64]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[63]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[62]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[61]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[60]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[59]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[58]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[57]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[56]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[55]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[54]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[53]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[52]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[51]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[50]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[49]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[48]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[47]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[46]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[45]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[44]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[43]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[42]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[41]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[40]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[39]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[38]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[37]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[36]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[35]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[34]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[33]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[32]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[31]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[30]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[29]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[28]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[27]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[26]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[25]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[24]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[23]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[22]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[21]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[20]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[19]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[18]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[17]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[16]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[15]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[14]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[13]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[12]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[11]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[10]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[9]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[8]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[7]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[6]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[5]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[4]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[3]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[2]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[1]}]
set_load -pin_load 5.0000 [get_ports {dsp_tap[0]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[63]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[62]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[61]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[60]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[59]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[58]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[57]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[56]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[55]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[54]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[53]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[52]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[51]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[50]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[49]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[48]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[47]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[46]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[45]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[44]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[43]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[42]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[41]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[40]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[39]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[38]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[37]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[36]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[35]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[34]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[33]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[32]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[31]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[30]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[29]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[28]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[27]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[26]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[25]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[24]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[23]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[22]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[21]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[20]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[19]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[18]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[17]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[16]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[15]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[14]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[13]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[12]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[11]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[10]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[9]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[8]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[7]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[6]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[5]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[4]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[3]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[2]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[1]}]
set_load -pin_load 10.0000 [get_ports {mac_out_tdata[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[15]}]
set_load -pin_load 10.0000 [get_ports {scan_out[14]}]
set_load -pin_load 10.0000 [get_ports {scan_out[13]}]
set_load -pin_load 10.0000 [get_ports {scan_out[12]}]
set_load -pin_load 10.0000 [get_ports {scan_out[11]}]
set_load -pin_load 10.0000 [get_ports {scan_out[10]}]
set_load -pin_load 10.0000 [get_ports {scan_out[9]}]
set_load -pin_load 10.0000 [get_ports {scan_out[8]}]
set_load -pin_load 10.0000 [get_ports {scan_out[7]}]
set_load -pin_load 10.0000 [get_ports {scan_out[6]}]
set_load -pin_load 10.0000 [get_ports {scan_out[5]}]
set_load -pin_load 10.0000 [get_ports {scan_out[4]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_core}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_mac}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_start}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_out_tready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_core_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_mac_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[287]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[286]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[285]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[284]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[283]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[282]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[281]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[280]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[279]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[278]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[277]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[276]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[275]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[274]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[273]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[272]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[271]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[270]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[269]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[268]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[267]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[266]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[265]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[264]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[263]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[262]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[261]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[260]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[259]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[258]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[257]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[256]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[255]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[254]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[253]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[252]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[251]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[250]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[249]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[248]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[247]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[246]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[245]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[244]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[243]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[242]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[241]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[240]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[239]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[238]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[237]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[236]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[235]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[234]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[233]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[232]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[231]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[230]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[229]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[228]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[227]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[226]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[225]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[224]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[223]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[222]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[221]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[220]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[219]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[218]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[217]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[216]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[215]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[214]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[213]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[212]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[211]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[210]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[209]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[208]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[207]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[206]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[205]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[204]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[203]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[202]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[201]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[200]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[199]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[198]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[197]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[196]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[195]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[194]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[193]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[192]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[191]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[190]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[189]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[188]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[187]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[186]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[185]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[184]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[183]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[182]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[181]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[180]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[179]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[178]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[177]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[176]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[175]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[174]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[173]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[172]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[171]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[170]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[169]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[168]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[167]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[166]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[165]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[164]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[163]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[162]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[161]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[160]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[159]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[158]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[157]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[156]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[155]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[154]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[153]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[152]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[151]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[150]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[149]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[148]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[147]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[146]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[145]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[144]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[143]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[142]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[141]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[140]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[139]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[138]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[137]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[136]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[135]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[134]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[133]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[132]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[131]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[130]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[129]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[128]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[127]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[126]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[125]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[124]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[123]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[122]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[121]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[120]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[119]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[118]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[117]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[116]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[115]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[114]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[113]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[112]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[111]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[110]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[109]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[108]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[107]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[106]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[105]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[104]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[103]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[102]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[101]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[100]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[99]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[98]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[97]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[96]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[95]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[94]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[93]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[92]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[91]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[90]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[89]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[88]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[87]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[86]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[85]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[84]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[83]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[82]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[81]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[80]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[79]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[78]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[77]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[76]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[75]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[74]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[73]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[72]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_sample[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_start_position[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_start_position[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_start_position[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_start_position[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_start_position[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_start_position[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mac_in_tdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x21/fakeram7_64x21}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x21/fakeram7_64x21}]
###############################################################################
# Design Rules
###############################################################################
set sta_preset_clear_arcs_enabled 1
