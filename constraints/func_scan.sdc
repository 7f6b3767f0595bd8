# SCAN PORTS IN FUNCTIONAL USE
# Read after constraints/func.sdc. The chains are stitched after placement (flow/scan_chains.tcl), so
# only the back-end stages and sign-off read this file. With scan_en held at 0 the scan inputs reach
# only the first flops' SI pins and the scan outputs follow the last flops of the chains. They get
# the budgets of the data ports of their chain's clock: chains 0 to 13 run on clk_core, chains 14
# and 15 on clk_mac (doc/interface.rst, Ports).
source /opt/signoff/sdc.tcl
set scan_core_outside [at_mean_arrival clk_core]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$scan_core_outside -max 355 $scan_core_inputs
set_input_delay {*}$scan_core_outside -min 0 $scan_core_inputs
set_output_delay {*}$scan_core_outside -max 400 $scan_core_outputs
set_output_delay {*}$scan_core_outside -min 0 $scan_core_outputs

set scan_mac_outside [at_mean_arrival clk_mac]
set scan_mac_inputs [get_ports {scan_in[14] scan_in[15]}]
set scan_mac_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$scan_mac_outside -max 1600 $scan_mac_inputs
set_input_delay {*}$scan_mac_outside -min 0 $scan_mac_inputs
set_output_delay {*}$scan_mac_outside -max 1600 $scan_mac_outputs
set_output_delay {*}$scan_mac_outside -min 0 $scan_mac_outputs
