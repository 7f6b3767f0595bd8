# CLOCKS
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_mac -period 3215.02 [get_ports clk_mac]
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
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables and the reset synchronizers are in circuit in functional use.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {dsp_phase[*] dsp_tap[*] dsp_tap_load}]
set_load 10 [get_ports {mac_in_tready mac_out_tdata[*] mac_out_tvalid mac_out_tlast scan_out[*]}]

# DSP INTERFACE (clk_core)
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set dsp_inputs [get_ports {dsp_sample[*] dsp_valid dsp_start dsp_start_position[*]}]
set dsp_outputs [get_ports {dsp_phase[*] dsp_tap[*] dsp_tap_load}]
set_input_delay {*}$core_outside -max 355 $dsp_inputs
set_input_delay {*}$core_outside -min 0 $dsp_inputs
set_output_delay {*}$core_outside -max 400 $dsp_outputs
set_output_delay {*}$core_outside -min 0 $dsp_outputs

# MAC STREAMS (clk_mac)
set mac_outside [at_mean_arrival clk_mac]
set mac_inputs [get_ports {mac_in_tdata[*] mac_in_tvalid mac_in_tlast mac_out_tready}]
set mac_outputs [get_ports {mac_in_tready mac_out_tdata[*] mac_out_tvalid mac_out_tlast}]
set_input_delay {*}$mac_outside -max 1600 $mac_inputs
set_input_delay {*}$mac_outside -min 0 $mac_inputs
set_output_delay {*}$mac_outside -max 1600 $mac_outputs
set_output_delay {*}$mac_outside -min 0 $mac_outputs

# RESETS
# Both resets are asynchronous at the pins and, in functional use, reach only the set pins of the
# reset synchronizers: their own domain's, and for the core reset also the copy on clk_mac, which
# asserts at once so that mac_in_tready can close within the same clk_mac cycle. The paths are
# bounded to one core period. Removal is not checked, because the release is taken again by each
# synchronizer's second flop.
set reset_core_pins [get_pins {u_reset_core.stage*/SETN u_reset_core_mac.stage*/SETN}]
set reset_mac_pins [get_pins {u_reset_mac.stage*/SETN}]
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_core_n] -to $reset_core_pins
set_false_path -hold -from [get_ports rst_core_n] -to $reset_core_pins
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_mac_n] -to $reset_mac_pins
set_false_path -hold -from [get_ports rst_mac_n] -to $reset_mac_pins

# The copy also holds its set pins while the core's own synchronizer output is asserted, so its
# release waits for the core to leave reset. That path crosses clocks and is bounded like the pin.
set core_copy_pins [get_pins {u_reset_core_mac.stage*/SETN}]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to $core_copy_pins
set_false_path -hold -from [get_clocks clk_core] -to $core_copy_pins

# COPY OF THE CORE RESET ON CLK_MAC
# The timer follows set and clear arcs only when asked. With them followed, the copy's asynchronous
# rise reaches two places (doc/interface.rst, Resets):
# - the D pin of the input FIFO's open flop, which drives mac_in_tready. A rise that reaches it by the
#   next clk_mac rising edge closes the port just after that edge, and a later one just after the
#   edge after, so the port still changes only on rising edges. The path is bounded to one core
#   period, which keeps a fall of the pin within two rising edges of the port. Hold is not checked,
#   because the flop takes either level of an asynchronous event.
# - the clear pins of the flush synchronizer, whose release the synchronizer's second flop takes
#   again. Removal is not checked.
set ::sta_preset_clear_arcs_enabled 1
set port_open_input [get_pins u_fifo_in.wr_open*/D]
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_core_n] -to $port_open_input
set_false_path -hold -from [get_ports rst_core_n] -to $port_open_input
set flush_clear_pins [get_pins {u_flush_core_mac.stage*/RESETN}]
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_core_n] -to $flush_clear_pins
set_false_path -hold -from [get_ports rst_core_n] -to $flush_clear_pins

# With set arcs followed, clk_core paths also run through the copy to the same places. They carry
# no event, because a clock edge only ever releases u_reset_core, and the release leaves the copy's
# output as it is. They are bounded to the clk_mac period like the other crossings, and their hold is
# not checked.
set core_copy_outputs [get_pins {u_reset_core_mac.stage*/QN}]
set_max_delay 3215.02 -ignore_clock_latency -from [get_clocks clk_core] -through $core_copy_outputs
set_false_path -hold -from [get_clocks clk_core] -through $core_copy_outputs

# CLOCK CROSSINGS
# Only the two-flop synchronizers take signals from the other clock: both FIFOs' Gray pointers and
# flush handshakes, and each domain's synchronized reset. Every path into a first stage is bounded
# to one core period, which keeps a Gray pointer's bits within one period of either clock. Hold is
# not checked, because the second stage takes the change a cycle later.
set first_stages [get_pins {*u_sync_*.stage_1*/D}]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to $first_stages
set_false_path -hold -from [get_clocks clk_core] -to $first_stages
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_mac] -to $first_stages
set_false_path -hold -from [get_clocks clk_mac] -to $first_stages

# Each FIFO's storage is written on one clock and read out on the other. A word is read only after
# its write pointer has passed both synchronizer stages, so the read path is bounded like the
# pointers and its hold is not checked.
set_max_delay 888.889 -ignore_clock_latency -from [get_cells {u_fifo_in.storage*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_fifo_in.storage*}] -to [get_clocks clk_core]
set_max_delay 888.889 -ignore_clock_latency -from [get_cells {u_fifo_out.storage*}] -to [get_clocks clk_mac]
set_false_path -hold -from [get_cells {u_fifo_out.storage*}] -to [get_clocks clk_mac]
