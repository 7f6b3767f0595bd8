# CLOCKS
# Both clocks come from the tester at the shift rate and in phase.
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_mac -period 5000 [get_ports clk_mac]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have only a typical view, so they carry twice the derate of the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x21]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x21]

# MODE
# Every scan flop shifts from SI.
set_case_analysis 1 [get_ports scan_en]
# Clock gates are held open and both reset synchronizers pass their pins straight through.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# TESTER PORTS
# Chains 0 to 13 run on clk_core and chains 14 and 15 on clk_mac. Every other port but the resets is
# timed on the clock of its own domain.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {dsp_sample[*] dsp_valid dsp_start dsp_start_position[*] scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {dsp_phase[*] dsp_tap[*] dsp_tap_load
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set mac_outside [at_mean_arrival clk_mac]
set mac_inputs [get_ports {mac_in_tdata[*] mac_in_tvalid mac_in_tlast mac_out_tready scan_in[14] scan_in[15]}]
set mac_outputs [get_ports {mac_in_tready mac_out_tdata[*] mac_out_tvalid mac_out_tlast scan_out[14] scan_out[15]}]
set_input_delay {*}$mac_outside -max 2000 $mac_inputs
set_input_delay {*}$mac_outside -min 0 $mac_inputs
set_output_delay {*}$mac_outside -max 2000 $mac_outputs
set_output_delay {*}$mac_outside -min 0 $mac_outputs

# RESETS
# The tester holds both resets released through the shift. The pins stay asynchronous, as in
# func.sdc, and reach the set pins of the reset synchronizers, which test_mode leaves out of the
# reset path: the design's resets come from the pins, and the synchronizers' own flops hold nothing
# that the shift reads. The paths are bounded to one shift period and removal is not checked. In run
# full-3 it missed by up to 112 ps at SS, since the pins were timed against the other clock's
# mean arrival and the clk_core tree is 170 ps longer than the clk_mac tree.
set reset_core_pins [get_pins {u_reset_core.stage*/SETN u_reset_core_mac.stage*/SETN}]
set reset_mac_pins [get_pins {u_reset_mac.stage*/SETN}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_core_n] -to $reset_core_pins
set_false_path -hold -from [get_ports rst_core_n] -to $reset_core_pins
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_mac_n] -to $reset_mac_pins
set_false_path -hold -from [get_ports rst_mac_n] -to $reset_mac_pins

# The pin also reaches the functional D pin of the input FIFO's open flop, directly and through the
# flush synchronizer, which test_mode makes transparent, and the synchronizer's clear pins. The open
# flop takes SI throughout the shift. Those paths are bounded to one shift period, and their hold
# and removal are not checked.
set core_reset_mac_pins [get_pins {u_fifo_in.wr_open*/D u_flush_core_mac.stage*/RESETN}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_mac_pins
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_mac_pins

# CLOCK CROSSINGS
# The first stages of the two-flop synchronizers are scan flops, which take SI throughout the
# shift, so what reaches their D pins from the other clock is never captured. Those paths are
# bounded to one shift period and their hold is not checked: with both clocks in phase at the pins,
# the longer clk_core tree made them miss hold by up to 113 ps in run full-3.
set first_stages [get_pins {*u_sync_*.stage_1*/D}]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to $first_stages
set_false_path -hold -from [get_clocks clk_core] -to $first_stages
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_mac] -to $first_stages
set_false_path -hold -from [get_clocks clk_mac] -to $first_stages

# Each FIFO's storage is written on one clock and read by registers on the other, which are scan
# flops and take SI throughout the shift. Those paths are bounded to one shift period and their hold
# is not checked: in run full-4 the input FIFO's read into u_stream_rx.beat missed hold by up to
# 48 ps.
set_max_delay 5000 -ignore_clock_latency -from [get_cells {u_fifo_in.storage*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_fifo_in.storage*}] -to [get_clocks clk_core]
set_max_delay 5000 -ignore_clock_latency -from [get_cells {u_fifo_out.storage*}] -to [get_clocks clk_mac]
set_false_path -hold -from [get_cells {u_fifo_out.storage*}] -to [get_clocks clk_mac]
