source flow/corners.tcl
source flow/platform.tcl
source flow/common.tcl
set out [expr {[info exists ::env(BACKEND_OUT)] ? $::env(BACKEND_OUT) : "build/flow"}]
set ::clock_tree_built 1
load_stitched_design $out/5_cts.odb
file mkdir $out/reports

# ROUTING LAYERS
# Signals and clocks use M2 to M7. M1 holds the rails and the cell pins, and M8 and M9 the grid.
# The first detailed route after a uniform adjustment of 0.25 (runs/backend_first.rst) left 78,293
# markers after its first pass, nine in ten of them on M2 and M3, where the cells' pin vias land too,
# while M5 to M7 carried under a fifth of their capacity. M2 and M3 are therefore held to a lower
# share, which moves global routes up.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M3 0.45
set_global_routing_layer_adjustment M4-M7 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out/reports/5_congestion.rpt -verbose

# TIMING ON ROUTED WIRES
# Repair again with the global routes' parasitics. Cells that the repairs add are legalized and their
# nets routed again incrementally. Legalizing and rerouting cost a few picoseconds, so a second pass
# repairs what the first one left.
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    lappend columns $inst
  }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

foreach pass {1 2} {
  global_route -start_incremental
  set masters [column_masters $columns]
  repair_design
  repair_timing -setup -setup_margin 5 -skip_pin_swap
  repair_hold_free_scan 8
  fit_columns $masters
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/5_congestion_repair.rpt
  estimate_parasitics -global_routing
  puts "global route repair pass $pass:"
  report_worst_slack -max
  report_worst_slack -min
}

# ANTENNAS
# The kit has no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $out/reports/5_global_route_antennas.rpt

# REPORTS
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/5_global_route_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $out/reports/5_global_route_hold_ff.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $out/5_global_route.odb
