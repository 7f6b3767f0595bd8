source flow/platform.tcl
source flow/common.tcl
set out [expr {[info exists ::env(BACKEND_OUT)] ? $::env(BACKEND_OUT) : "build/flow"}]
set ::clock_tree_built 1
load_stitched_design $out/5_global_route.odb
if {![grt::have_routes]} {
  error "$out/5_global_route.odb holds no global routes"
}
file mkdir $out/reports

# DETAILED ROUTE
# Signals and clocks on M2 to M7, as in global routing.
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $out/reports/5_route_drc.rpt -drc_report_iter_step 1 -save_guide_updates -verbose 1

# CHECKS
# The router's own markers after its last pass are counted here. The kit has no antenna rules.
set markers 0
if {[file exists $out/reports/5_route_drc.rpt]} {
  set report [open $out/reports/5_route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "detailed route: $markers violations"
check_antennas -report_file $out/reports/5_route_antennas.rpt
if {![design_is_routed]} {
  error "some nets are not routed"
}
report_design_area

write_db $out/5_route.odb
