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

# SCAN ORDER BY CLOCK LEAF
# Neighbouring flops of a chain often hang on different leaf buffers, and a shift from an early leaf
# to a late one misses hold by up to the skew between them. On the database of run full-6, 1,102 shift
# hops missed hold at FF before repair, every one between two leaves, and 962 of them under 5 um. Each chain
# keeps its flops, but takes them leaf by leaf, the leaves in the order the chain first reaches them
# and the flops of a leaf in their old order. A synchronizer's second stage stays behind its first.
file mkdir $out/reports
set table [open $out/reports/5_cts_scan_order.tsv w]
puts $table "chain\tposition\tleaf\tinstance"
set moved 0
for {set chain 0} {$chain < 16} {incr chain} {
  set buffer [$block findInst scan_in_buffer_$chain]
  set first_net [[$buffer findITerm Y] getNet]
  set order {}
  set net $first_net
  while {1} {
    set next ""
    foreach term [$net getITerms] {
      if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI" && [$term isInputSignal]} {
        set next [$term getInst]
      }
    }
    if {$next eq ""} break
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  # The last flop reaches its scan_out buffer directly or through repair buffers.
  set tail [[$block findInst scan_out_buffer_$chain] findITerm A]
  while {[$tail getNet] ne $net} {
    set driver [[$tail getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "chain $chain: traced [llength $order] flops but did not reach scan_out_buffer_$chain"
    }
    set tail [[$driver getInst] findITerm A]
  }

  set units {}
  set leaves {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set unit [list $inst]
    if {[regexp {\.stage_1(\[\d+\])?\$} [plain_name $inst]]} {
      incr index
      lappend unit [lindex $order $index]
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ni $leaves} {
      lappend leaves $leaf
    }
    dict lappend units $leaf $unit
  }
  set new_order {}
  foreach leaf $leaves {
    foreach unit [dict get $units $leaf] {
      lappend new_order {*}$unit
    }
  }

  set net $first_net
  set position 0
  foreach inst $new_order old $order {
    if {$inst ne $old} {
      incr moved
    }
    puts $table "$chain\t$position\t[[[$inst findITerm CLK] getNet] getName]\t[plain_name $inst]"
    incr position
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $net
  puts "scan chain $chain: [llength $new_order] flops on [llength $leaves] clock leaves"
}
close $table
puts "scan order by clock leaf: $moved flops took a new place"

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

# HOLD ENDPOINTS BY CLASS
# The endpoints that hold repair will buffer, with scan_en free, counted by path class at each corner.
proc hold_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[$start is_top_level_port]} {
    return port_input
  }
  if {[string match */SI [get_full_name $end]]} {
    return scan_shift
  }
  if {[string match fakeram* [get_property [$start instance] ref_name]]} {
    return bank_output
  }
  if {[get_property $path_end startpoint_clock] ne [get_property $path_end endpoint_clock]} {
    return crossing
  }
  return data
}

set report [open $out/reports/5_cts_hold_classes.rpt w]
unset_case_analysis [get_ports scan_en]
foreach scene {ss ff} {
  set classes {}
  set path_ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 10]
  foreach path_end $path_ends {
    dict incr classes [hold_class $path_end]
  }
  puts $report "$scene: [llength $path_ends] endpoints under 10 ps of hold slack: $classes"
}
set_case_analysis 0 [get_ports scan_en]
close $report
puts [exec cat $out/reports/5_cts_hold_classes.rpt]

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
