source flow/corners.tcl
source flow/platform.tcl
source flow/common.tcl
set out [expr {[info exists ::env(BACKEND_OUT)] ? $::env(BACKEND_OUT) : "build/flow"}]
set ::clock_tree_built 1
load_stitched_design $out/5_route.odb
file mkdir $out/reports
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# flow/extract.tcl wrote them in a session of its own, since a database written after
# extract_parasitics reads back with broken wires. The kit has one set of extraction rules, which
# serves both corners.
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_route.spef
}
puts "routed timing before repair:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
# Slew and capacitance against Liberty's limits at both corners: the routed wires are longer than
# the global router's estimate, and in run full-3 eleven pins (clock-gate test enables among them)
# went over the 320 ps slew limit only after routing.
proc electrical_violations {} {
  with_test_ports_free {
    set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
  return $counts
}
lassign [electrical_violations] slews caps
puts "routed slew violations: $slews, capacitance violations: $caps"

if {$setup_slack >= 0 && $hold_slack >= 0 && $slews == 0 && $caps == 0} {
  puts "eco: no violation on the routed database, nothing changed"
  file copy -force $out/5_route.odb $out/5_eco.odb
  # file copy keeps the source's date, which make would take as an out-of-date result
  file mtime $out/5_eco.odb [clock seconds]
  close [open $out/reports/5_eco_stopped.txt w]
  close [open $out/reports/5_eco_drc.rpt w]
  exit
}

# REPAIR
# The repairs time every net they leave alone from the routed parasitics and estimate the nets they
# build or change from placement. The resizer otherwise falls back to wire load models (EST-0027).
# Global routes can't serve: read back from a routed database they reach only some pins (RSZ-0074),
# and with the detailed-routing source repair_design crashed in the global router's pin lookup.
est::set_parasitics_src placement
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [list [$inst getMaster] [$inst getLocation]]
}
proc net_pins {net} {
  set names {}
  foreach term [$net getITerms] {
    lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  return [lsort $names]
}
set old_nets {}
foreach net [$block getNets] {
  dict set old_nets $net [net_pins $net]
}
set columns {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    lappend columns $inst
  }
}
set masters [column_masters $columns]

with_test_ports_free {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_hold_free_scan 8
fit_columns $masters

puts "after repair, routed parasitics and estimates for the changed nets:"
report_worst_slack -max
report_worst_slack -min
lassign [electrical_violations] slews caps
puts "slew violations: $slews, capacitance violations: $caps"
report_parasitic_annotation

# ECO ROUTING
# Cells that exist now stay where they are, and only new or resized cells are legalized. Each net on
# such a cell loses its wires, and one of its pins is connected again, so that incremental global
# routing takes the net as changed. A net that the repairs made is made once more under its name,
# because the global router routes no net that was made before it started.
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $inst] 0] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [list [$inst getMaster] [$inst getLocation]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched $net $term
  }
}
# A removed buffer's loads join its driver's net without any cell moving, so a net whose pins
# changed is routed again as well.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $net] || ![dict exists $old_nets $net]} continue
  set terms [$net getITerms]
  if {[llength $terms] && [net_pins $net] ne [dict get $old_nets $net]} {
    dict set touched $net [lindex $terms 0]
  }
}
dict for {net term} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[dict exists $old_nets $net]} {
    $term disconnect
    $term connect $net
    continue
  }
  set name [$net getName]
  set terms [$net getITerms]
  $net rename ${name}_repaired
  set copy [odb::dbNet_create $block $name]
  foreach pin $terms {
    $pin disconnect
    $pin connect $copy
  }
  odb::dbNet_destroy $net
}

# The signal nets of the cells beside a new or moved cell lose their wires too, so that the detailed
# router finds new access points to their pins. In the first attempt of run full-7 it stopped on an SI
# pin without access point (DRT-1231), on a net that the repairs had not touched.
proc reroute_nets_of {inst} {
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      $term disconnect
      $term connect $net
      incr count
    }
  }
  return $count
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [list [$inst getMaster] [$inst getLocation]]} continue
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} continue
    foreach other [dict get $rows $y] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $row_height || [$other_box xMin] > [$box xMax] + $row_height} continue
      incr neighbours [reroute_nets_of $other]
    }
  }
}
puts "eco: [dict size $touched] nets routed again, and $neighbours more beside new or moved cells"
global_route -end_incremental -congestion_report_file $out/reports/5_eco_congestion.rpt

# DETAILED ROUTE
# One pass of the router over the changed nets. When it stops on a pin without access point
# (DRT-1231), the database is written as it is and flow/eco_clean.tcl routes every net afresh from
# the global routes. A second pass in this session would route the whole design as well: in run
# full-7 it ran about an hour and ended at 128 markers, before the clean stage routed everything
# again.
set_routing_layers -signal M2-M7 -clock M2-M7
set route_log ""
set command [list detailed_route -output_drc $out/reports/5_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
set stopped [catch {tee -variable route_log $command} message]
set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
set stop_report [open $out/reports/5_eco_stopped.txt w]
if {$stopped} {
  if {![llength $pins]} {
    close $stop_report
    error "detailed route of the ECO: $message"
  }
  foreach {line pin} $pins {
    puts $stop_report $pin
  }
  puts "eco: the router stopped on [expr {[llength $pins] / 2}] pins without access point, the next stage routes afresh"
} elseif {![design_is_routed]} {
  close $stop_report
  error "some nets are not routed after the ECO"
}
close $stop_report
check_placement -verbose
global_connect
check_supplies

# REPORTS
# Timing on the repaired database is taken from extracted parasitics by sign-off and by the
# sessions that write the views; this session has SPEF only for the nets as routed before.
report_design_area

write_db $out/5_eco.odb
