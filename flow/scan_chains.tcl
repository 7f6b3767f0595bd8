source flow/platform.tcl
source flow/common.tcl
set out [expr {[info exists ::env(BACKEND_OUT)] ? $::env(BACKEND_OUT) : "build/flow"}]
load_design $out/4_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS BY DOMAIN
# Chains 0 to 13 take the clk_core flops, gated or not, and chains 14 and 15 the clk_mac flops. The
# reset synchronizers have asynchronous set pins, have no scan twin and stay out of the chains.
set instances {}
set registers {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  dict set instances $name $inst
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [regsub {\$.*$} $name {}] $inst
  }
}
set domains {clk_core {0 14} clk_mac {14 2}}
set flops {}
set counted 0
foreach clock [dict keys $domains] {
  dict set flops $clock {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [dict get $instances [string map {\\ {}} [get_full_name $register]]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops $clock $inst
      incr counted
    }
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}
if {$counted != $scan_total} {
  error "$counted of $scan_total scan flops belong to exactly one of clk_core and clk_mac"
}

# SYNCHRONIZER PAIRS
# A first stage must feed only its second stage, so each second stage follows its own first stage
# in the chain and no chain ends on a first stage.
set second_stage {}
dict for {name inst} $registers {
  if {[regexp {^(.*\.stage_)1(\[\d+\])?$} $name -> prefix bit]} {
    if {![dict exists $registers ${prefix}2$bit]} {
      error "synchronizer stage $name has no second stage"
    }
    dict set second_stage $inst [dict get $registers ${prefix}2$bit]
  }
}
set followers [dict values $second_stage]

# CHAIN ORDER
# Each domain is cut into vertical strips of equal flop count, one per chain. A chain runs up the
# west half of its strip row by row, turning at each row, and back down the east half, so it starts
# and ends near the scan pins on the south edge. A synchronizer pair counts as two flops at the
# first stage's place.
proc row_order {units rising} {
  set keyed {}
  foreach unit $units {
    lassign $unit weight x y
    set row [expr {round($y / 0.27)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$rising ? $row : -$row}] $along $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc split_by_weight {units parts} {
  set total 0
  foreach unit $units { incr total [lindex $unit 0] }
  set groups {}
  set group {}
  set sum 0
  set index 1
  foreach unit $units {
    lappend group $unit
    incr sum [lindex $unit 0]
    if {$index < $parts && $sum >= round(double($index) * $total / $parts)} {
      lappend groups $group
      set group {}
      incr index
    }
  }
  lappend groups $group
  return $groups
}

set chains {}
dict for {clock range} $domains {
  lassign $range first count
  set units {}
  foreach inst [dict get $flops $clock] {
    if {$inst in $followers} continue
    lassign [$inst getLocation] x y
    set weight [expr {[dict exists $second_stage $inst] ? 2 : 1}]
    lappend units [list $weight [microns $x] [microns $y] $inst]
  }
  set strips [split_by_weight [lsort -real -index 1 $units] $count]
  for {set i 0} {$i < $count} {incr i} {
    lassign [split_by_weight [lindex $strips $i] 2] west east
    set order {}
    foreach unit [concat [row_order $west 1] [row_order $east 0]] {
      set inst [lindex $unit 3]
      lappend order $inst
      if {[dict exists $second_stage $inst]} {
        lappend order [dict get $second_stage $inst]
      }
    }
    dict set chains [expr {$first + $i}] [list $clock $order]
  }
}

# STITCHING
# Each flop's SI leaves its tie and takes the previous flop's QN. The chains invert at every SDFH,
# which the shift patterns allow for. Each scan port gets a buffer of its own beside its pin.
proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]]
}

proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan_out"]
    $term connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set stitched 0
dict for {chain entry} $chains {
  lassign $entry clock order

  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[port_location "scan_in\[$chain\]"]
  $buffer setPlacementStatus PLACED

  foreach inst $order {
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $net
    set net [output_net $inst]
    incr stitched
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach term [$port_net getITerms] {
    set tie [$term getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[port_location "scan_out\[$chain\]"]
  $buffer setPlacementStatus PLACED
}
if {$stitched != $scan_total} {
  error "$stitched of $scan_total scan flops stitched"
}

# The tie cells that held SI low have no load left.
set removed 0
foreach net [$block getNets] {
  if {![string match scan_tie_* [$net getName]]} continue
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr loads }
  }
  if {$loads} {
    error "[$net getName] still has $loads loads"
  }
  foreach term [$net getITerms] {
    odb::dbInst_destroy [$term getInst]
  }
  odb::dbNet_destroy $net
  incr removed
}

# REPAIR
# With the test ports free, the scan_en fanout and the long scan port nets get buffer trees.
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
detailed_placement
estimate_parasitics -placement
with_test_ports_free {
  repair_design
}
detailed_placement
optimize_mirroring
global_connect

# CHAIN TABLE
set table [open $out/scan_chains.tsv w]
puts $table "chain\tposition\tclock\tinstance"
set lengths {}
dict for {chain entry} $chains {
  lassign $entry clock order
  set position 0
  foreach inst $order {
    puts $table "$chain\t$position\t$clock\t[plain_name $inst]"
    incr position
  }
  lappend lengths $position
}
close $table
puts "scan chains: $stitched flops in 16 chains, lengths $lengths, $removed tie cells removed"

# CHECKS
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/4_chains.odb
