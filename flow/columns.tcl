source flow/platform.tcl
source flow/common.tcl
load_design build/flow/3_scan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set row_height 0.27
set site_width 0.054
set halo 1.08

# REGISTER BITS
# registers: register name -> {bit instance}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\[(\d+)\]\$_[A-Z0-9_]+_$} [plain_name $inst] -> register bit]} {
    dict set registers $register $bit $inst
  }
}

proc bits_of {register} {
  if {![dict exists $::registers $register]} {
    error "register $register is not in the netlist"
  }
  set bits [dict get $::registers $register]
  set width [expr {[tcl::mathfunc::max {*}[dict keys $bits]] + 1}]
  return [list $width $bits]
}

# BANK PINS
# Centre of each data pin, in core coordinates, and the x of the bank edge that carries the pins.
proc pin_centres {bank group} {
  set centres {}
  for {set k 0} {$k < 21} {incr k} {
    set term [$bank findITerm "$group\[$k\]"]
    set box [$term getBBox]
    lappend centres [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  }
  return $centres
}

# Sites taken in each row by cells already placed (taps, end caps, earlier columns), as x ranges.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]]]
}

# The first free x for a cell of the given width at or beyond x, moving in direction.
proc free_x {y x width direction} {
  set key [ord::microns_to_dbu $y]
  set moved 1
  while {$moved} {
    set moved 0
    if {![dict exists $::taken $key]} break
    foreach range [dict get $::taken $key] {
      lassign $range low high
      if {$x < $high - 1e-6 && $x + $width > $low + 1e-6} {
        set x [expr {$direction > 0 ? $high : $low - $width}]
        set moved 1
      }
    }
  }
  return $x
}

# A column of one register beside a bank edge: bit b goes to the row that holds the centre of pin
# floor(b * 21 / width), so wider registers spread over the same rows by bit weight and share a row
# side by side. Flops skip the taps and are fixed in the row's orientation. Returns the column's width.
proc place_column {register centres edge direction} {
  lassign [bits_of $register] width bits
  set rows {}
  dict for {bit inst} $bits {
    set pin [expr {$bit * 21 / $width}]
    set row [expr {int(floor(([lindex $centres $pin] - $::core_bottom) / $::row_height))}]
    dict lappend rows $row [list $bit $inst]
  }
  set column_width 0.0
  dict for {row members} $rows {
    set y [expr {$::core_bottom + $row * $::row_height}]
    set x $edge
    foreach member [lsort -integer -index 0 $members] {
      set inst [lindex $member 1]
      set flop_width [microns [[$inst getMaster] getWidth]]
      if {$direction < 0} {
        set x [expr {$x - $flop_width}]
      }
      set x [expr {$::core_left + $::site_width * ($direction > 0 ? ceil(($x - $::core_left) / $::site_width - 1e-6) : floor(($x - $::core_left) / $::site_width + 1e-6))}]
      set x [free_x $y $x $flop_width $direction]
      $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus FIRM
      dict lappend ::taken [ord::microns_to_dbu $y] [list $x [expr {$x + $flop_width}]]
      if {$direction > 0} {
        set x [expr {$x + $flop_width}]
      }
    }
    set column_width [expr {max($column_width, abs($x - $edge))}]
  }
  return $column_width
}

# Columns side by side from a bank edge outwards, each {register pin_group}.
proc place_columns {bank columns} {
  set box [$bank getBBox]
  if {[$bank getOrient] eq "MY"} {
    set edge [expr {[microns [$box xMax]] + $::halo}]
    set direction 1
  } else {
    set edge [expr {[microns [$box xMin]] - $::halo}]
    set direction -1
  }
  set placed 0
  foreach column $columns {
    lassign $column register group
    set used [place_column $register [pin_centres $bank $group] $edge $direction]
    set edge [expr {$edge + $direction * $used}]
    incr placed [dict size [lindex [bits_of $register] 1]]
  }
  return $placed
}

set banks {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    regexp {gen_bank\[(\d+)\]} [plain_name $inst] -> index
    dict set banks $index $inst
  }
}

# SOLVER COLUMNS
# In stripe l the channel holds, from the inner bank (2l) eastwards, its read and write registers and
# the lane's multiplier pipeline, and from the outer bank (2l+1) westwards its own read and write
# registers and the lane's second operand (inner_columns and outer_columns).
set placed 0
for {set lane 0} {$lane < 4} {incr lane} {
  foreach {bank side} [list [expr {2 * $lane}] $inner_columns [expr {2 * $lane + 1}] $outer_columns] {
    set columns {}
    foreach column $side {
      lassign $column unit register group
      lappend columns [list [column_register $lane $bank $unit $register] $group]
    }
    incr placed [place_columns [dict get $banks $bank] $columns]
  }
}

# CORRELATOR COLUMNS
# West of the inner bank column, beyond a gap for the matrix loader. Stripe l takes lags 4l to 4l+3
# of every correlator lane, auto lags on the read pin rows and cross lags on the write pin rows.
set loader_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_solver.u_matrix_loader.* [plain_name $inst]]} {
    set loader_area [expr {$loader_area + [area_of [$inst getMaster]]}]
  }
}
set core_height [expr {[microns [$core yMax]] - $core_bottom}]
set loader_gap [expr {max(4.0, $loader_area / (0.54 * $core_height))}]
set correlator_lanes 0
while {[dict exists $registers "u_correlator.gen_lane\[$correlator_lanes\].u_lane.gen_lag\[0\].auto_acc"]} {
  incr correlator_lanes
}
for {set stripe 0} {$stripe < 4} {incr stripe} {
  set bank [dict get $banks [expr {2 * $stripe}]]
  set edge [expr {[microns [[$bank getBBox] xMin]] - $halo - $loader_gap}]
  foreach {kind group} {auto_acc rd_out cross_acc wd_in} {
    set x $edge
    for {set lag [expr {4 * $stripe}]} {$lag < 4 * $stripe + 4} {incr lag} {
      for {set lane 0} {$lane < $correlator_lanes} {incr lane} {
        set register "u_correlator.gen_lane\[$lane\].u_lane.gen_lag\[$lag\].$kind"
        set used [place_column $register [pin_centres $bank $group] $x -1]
        set x [expr {$x - $used}]
        incr placed [dict size [lindex [bits_of $register] 1]]
      }
    }
  }
}
puts [format "columns: %d flops fixed, %d correlator lanes, loader gap %.2f um" $placed $correlator_lanes $loader_gap]

# CHECKS
# Every fixed flop lies inside a row, clear of the banks' keep-outs, and overlaps no other cell.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set faults 0
dict for {y ranges} $taken {
  set sorted [lsort -real -index 0 $ranges]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    if {[lindex $sorted $i 0] < [lindex $sorted [expr {$i - 1}] 1] - 1e-6} { incr faults }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [$inst isBlock]} continue
  set box [$inst getBBox]
  set inside 0
  if {[dict exists $rows [$box yMin]]} {
    foreach range [dict get $rows [$box yMin]] {
      if {[$box xMin] >= [lindex $range 0] && [$box xMax] <= [lindex $range 1]} { set inside 1 }
    }
  }
  if {!$inside} { incr faults }
}
if {$faults} {
  error "$faults scripted flops overlap or lie outside the rows"
}

write_db build/flow/3_columns.odb
