source flow/platform.tcl
source flow/common.tcl
load_design build/flow/4_global.odb
check_constrained

# DETAILED PLACEMENT
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORTS
# Setup at the slow corner with ideal clocks, 5% derates and 30 ps of uncertainty from the constraints.
estimate_parasitics -placement
file mkdir build/flow/reports
report_checks -path_delay max -group_path_count 20 -format end > build/flow/reports/4_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > build/flow/reports/4_place_paths.rpt
report_worst_slack -max
report_tns
report_design_area

# Worst paths with their registers and depth, one line each, for the RTL owners.
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
  set cells 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} { incr cells }
  }
  lappend rows [list [get_property $path slack] $cells [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set table [open build/flow/reports/4_place_worst.txt w]
puts $table [format "%8s %5s  %-64s %s" slack cells startpoint endpoint]
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
  puts $table [format "%8.1f %5d  %-64s %s" {*}$row]
}
close $table

write_db build/flow/4_place.odb
