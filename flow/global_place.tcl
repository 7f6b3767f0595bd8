source flow/platform.tcl
source flow/common.tcl
load_design build/flow/3_columns.odb
check_constrained

# FIXED CELLS
# The scripted register columns are fixed and packed, so the placer's timing-driven sizing and the
# repairs may buffer their nets but not resize them. The hold is released afterwards, because the
# clock tree builder stops at untouchable flops.
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    lappend columns $inst
    $inst setDoNotTouch 1
  }
}

# GLOBAL PLACEMENT
# Timing-driven, with one site of padding on each side of a cell for pin access. The register
# columns and the banks stay where they are.
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
global_placement -timing_driven -routability_driven -density 0.64 -pad_left 1 -pad_right 1

# DESIGN REPAIR
# Ports get buffers of their own, then slew, capacitance and fanout are repaired on the placed wires.
estimate_parasitics -placement
# test_mode is released for the buffering and the repair, since a constant port is passed by. scan_en
# stays held here because its loads include the fixed column flops; the scan stage repairs it.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports test_mode]

# TIMING REPAIR
repair_timing -setup -setup_margin 10 -skip_pin_swap

foreach inst $columns {
  $inst setDoNotTouch 0
}

# CHECKS
# Cells are not yet on their rows, so only the supply pins are checked here.
global_connect
check_supplies 0
report_worst_slack -max
report_tns

write_db build/flow/4_global.odb
