source flow/corners.tcl
source flow/platform.tcl
source flow/common.tcl
set out [expr {[info exists ::env(BACKEND_OUT)] ? $::env(BACKEND_OUT) : "build/flow"}]
load_stitched_design $out/4_chains.odb

set block [ord::get_db_block]
set core [$block getCoreArea]

# CLOCK GATES AT THE ROOT
# The clk_core gates stand side by side at the core's centre, where the tree starts, so that the
# gated trees start with the free one. The cell driving each enable and the flops feeding that cell
# go beside its gate, because the gates' clock pins see almost no latency and the enables must
# arrive early at the slow corner.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centre_y [expr {$centre_y - $centre_y % $row_height}]
set root_net [[$block findBTerm clk_core] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $root_net} {
    lappend gates $inst
  }
}
set x $centre_x
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set beside [list $gate]
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set logic [$driver getInst]
    lappend beside $logic
    foreach term [$logic getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set source [[$term getNet] getFirstOutput]
      if {$source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
        lappend beside [$source getInst]
      }
    }
  }
  set y $centre_y
  foreach inst $beside {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set y [expr {$y + $row_height}]
    puts "clock gate group: [plain_name $inst] at [microns $x] [microns [expr {$y - $row_height}]]"
  }
  set x [expr {$x + [[$gate getMaster] getWidth] + 4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
}
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
detailed_placement

# BANK CLOCKS
# The tree builder would put the banks on a macro tree of their own, clocked well before their
# registers. Their clock pins are taken off the gated net here and joined to the register tree's leaf
# nearest each pin once the tree is built.
set banks {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set term [$inst findITerm clk]
    dict set banks $inst [$term getNet]
    $term disconnect
  }
}

# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is about a third of the platform's default.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

proc leaf_nets {pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
    }
  }
  return $nets
}

dict for {bank gated} $banks {
  regexp {gen_bank\[(\d+)\]} [plain_name $bank] -> index
  set pin [[$bank findITerm clk] getBBox]
  set best ""
  foreach net [leaf_nets "u_solver.gen_bank\\\[$index\\\].u_bank.rd_data_q*"] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of the read register of bank $index"
  }
  [$bank findITerm clk] connect $best
  puts [format "bank %d clock on %s, driver %.1f um from the pin" $index [$best getName] [microns $best_distance]]
}

# FAR CLOCK SINKS
# The tree builder joins a sink that lies apart from the others to the nearest leaf, however far. In
# run full-4 the flop driving dsp_tap_load, beside its port at the south edge, hung 104 um from its
# leaf buffer and saw an 80.5 ps clock slew at TT against 60 ps. A sink farther than 60 um from its
# driver gets a clock buffer of its own halfway along.
set far_sinks 0
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach term [$net getITerms] {
    if {$term eq $driver} continue
    lassign [[$term getInst] getLocation] x y
    set distance [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$distance <= 60} continue
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
      -load_pins [list "[[$term getInst] getName]/[[$term getMTerm] getName]"] \
      -location [list [microns [expr {($x + $driver_x) / 2}]] [microns [expr {($y + $driver_y) / 2}]]] \
      -buffer_name far_clock_$far_sinks
    puts [format "far clock sink: %s %.1f um from %s, buffered halfway" [plain_name [$term getInst]] \
      $distance [plain_name [$driver getInst]]]
    incr far_sinks
  }
}

set_propagated_clock [all_clocks]
detailed_placement
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_stitched_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
set columns {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    lappend columns $inst
  }
}
set masters [column_masters $columns]
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_hold_free_scan 10
fit_columns $masters
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
file mkdir $out/reports
report_clock_skew -setup > $out/reports/5_cts_skew.rpt
report_clock_skew -hold >> $out/reports/5_cts_skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/5_cts_setup.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 > $out/reports/5_cts_hold_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $out/reports/5_cts_hold_ff.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $out/5_cts.odb
