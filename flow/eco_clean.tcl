source flow/platform.tcl
source flow/common.tcl
set out [expr {[info exists ::env(BACKEND_OUT)] ? $::env(BACKEND_OUT) : "build/flow"}]
set ::clock_tree_built 1
read_db $out/5_eco.odb
file mkdir $out/reports

# ROUTER MARKERS
# The ECO's detailed route can stop on a pin without access point (DRT-1231), or end with markers
# that its own passes do not clear. In run full-7 such pins were on untouched flops beside new cells.
# Every signal and clock wire is then removed, and the router starts afresh from the global routes,
# as the detailed route stage does.
proc markers {report} {
  if {![file exists $report]} {
    error "$report does not exist"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

set stopped_file $out/reports/5_eco_stopped.txt
if {![file exists $stopped_file]} {
  error "$stopped_file does not exist"
}
set channel [open $stopped_file]
set stopped_pins [llength [split [string trim [read $channel]] "\n"]]
close $channel
if {[file size $stopped_file] == 0} {
  set stopped_pins 0
}
set before [expr {$stopped_pins ? -1 : [markers $out/reports/5_eco_drc.rpt]}]
if {$before == 0} {
  puts "eco clean: no router marker after the ECO, nothing changed"
  file copy -force $out/5_eco.odb $out/5_eco_clean.odb
  # file copy keeps the source's date, which make would take as an out-of-date result
  file mtime $out/5_eco_clean.odb [clock seconds]
  exit
}
if {$stopped_pins} {
  puts "eco clean: the ECO's route stopped on $stopped_pins pins without access point"
}
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco clean: wires of $removed nets removed"
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $out/reports/5_eco_clean_drc.rpt -drc_report_iter_step 1 -verbose 1
set after [markers $out/reports/5_eco_clean_drc.rpt]
puts "eco clean: [expr {$before < 0 ? "a stopped route" : "$before router markers"}] before, $after after"
if {$after > 0} {
  error "$after router markers left after the ECO"
}
if {![design_is_routed]} {
  error "some nets are not routed after the ECO"
}
write_db $out/5_eco_clean.odb
