# The placed design, and the one that entered placement
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/flow/4_place.odb"}]
set start [expr {[info exists ::env(CHECK_START)] ? $::env(CHECK_START) : "build/flow/3_columns.odb"}]
set failures {}
set passes 0

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
  } else {
    lappend ::failures $message
    puts "floorplan check: FAIL $message"
  }
}
proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}
proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# STARTING UTILIZATION
# Cells, taps and banks over the core, as the design enters placement.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set units [[$start_db getTech] getDbUnitsPerMicron]
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / [box_area [$start_block getCoreArea]]}]
puts [format "floorplan check: starting utilization %.2f%%" $utilization]
expect {abs($utilization - 54) <= 1.0} [format "starting utilization %.2f%%, target 54%%" $utilization]

# PLACED DESIGN
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
puts [format "floorplan check: die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
expect {abs($die_ratio - 1.4) <= 0.005} [format "die ratio %.4f, target 1.4" $die_ratio]
expect {abs($core_ratio - 1.4) <= 0.005} [format "core ratio %.4f, target 1.4" $core_ratio]

# Banks: eight, in four stripes, odd banks flush east facing west, even banks mirrored facing east
set banks {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set banks $index $inst
  }
}
expect {[dict size $banks] == 8} "[dict size $banks] banks, expected 8"
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {$index % 2} {
    expect {[$inst getOrient] eq "R0"} "bank $index is [$inst getOrient], expected R0 (pins west)"
    expect {[$box xMax] == [$core xMax]} "bank $index is not flush with the east core edge"
    if {[dict exists $banks [expr {$index - 1}]]} {
      set pair [[dict get $banks [expr {$index - 1}]] getBBox]
      expect {[$pair yMin] == [$box yMin] && [$pair xMax] < [$box xMin]} "bank [expr {$index - 1}] is not west of bank $index in its stripe"
    }
  } else {
    expect {[$inst getOrient] eq "MY"} "bank $index is [$inst getOrient], expected MY (pins east)"
  }
  expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "bank $index is not fixed"
}

# Keep-outs: no row and no cell within 1.08 um of a bank
set halo [ord::microns_to_dbu 1.08]
set intrusions 0
dict for {index bank} $banks {
  set box [$bank getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} { incr intrusions }
  }
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} continue
    set c [$inst getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} { incr intrusions }
  }
}
expect {$intrusions == 0} "$intrusions rows or cells inside a bank keep-out"

# Pin sides
set misplaced 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    dsp_* { set side west }
    mac_* - clk_mac - rst_mac_n { set side north }
    clk_core - rst_core_n - scan_* - test_mode { set side south }
    default { set side unknown }
  }
  set found none
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} { set found west } elseif {[$box xMax] == [$die xMax]} { set found east } \
      elseif {[$box yMax] == [$die yMax]} { set found north } elseif {[$box yMin] == [$die yMin]} { set found south }
      set layer [[$box getTechLayer] getName]
      expect {$layer in {M4 M5 M6 M7}} "pin $name on $layer"
    }
  }
  if {$found ne $side} {
    incr misplaced
    if {$misplaced <= 5} { puts "floorplan check: pin $name on the $found edge, expected $side" }
  }
}
expect {$misplaced == 0} "$misplaced pins on the wrong edge"

# Scan: every flop but the reset synchronizers' is a scan flop with SE on scan_en
set scan_enable [$block findNet scan_en]
set plain 0
set scan 0
set unenabled 0
set chained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFH* $master]} { incr plain }
  if {[string match SDFH* $master]} {
    incr scan
    if {[[$inst findITerm SE] getNet] ne $scan_enable} { incr unenabled }
    set source [[$inst findITerm SI] getNet]
    if {$source ne "NULL"} {
      foreach driver [$source getITerms] {
        if {[$driver isOutputSignal] && [string match SDFH* [[[$driver getInst] getMaster] getName]]} { incr chained }
      }
    }
  }
}
puts "floorplan check: $scan scan flops, $chained fed from another scan flop"
expect {$plain == 0} "$plain flops without scan"
expect {$scan > 0} "no scan flops"
expect {$unenabled == 0} "$unenabled scan flops whose SE is not on scan_en"

# Layers: rails on M1 and M2, straps on M8 and M9 only (via stacks leave DRCFILL pads between),
# signal wires no higher than M7
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} { dict incr strap_layers [[$shape getTechLayer] getName] }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach layer {M8 M9 Pad} {
      expect {![string match "*$layer*" [[$net getWire] getRawWireData]]} "signal net [$net getName] on $layer"
    }
  }
}
puts "floorplan check: supply shapes by layer: $strap_layers"
foreach layer [dict keys $strap_layers] {
  expect {$layer in {M1 M2 M8 M9}} "supply straps on $layer"
}
foreach layer {M1 M2 M8 M9} {
  expect {[dict exists $strap_layers $layer]} "no supply shapes on $layer"
}

# Flow settings: signal routing ends on M7 and the supply pins are the M9 straps
foreach file [glob flow/*.tcl] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\S+-(\S+)} $text] {
    expect {$top eq "M7"} "$file routes signals up to $top"
  }
  foreach {match layers} [regexp -all -inline {define_pdn_grid[^\n]*-pins\s+(\S+)} $text] {
    expect {$layers eq "M9"} "$file puts the supply pins on $layers"
  }
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures, $passes passes"
  exit 1
}
puts "floorplan check: all $passes items pass"
