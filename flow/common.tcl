# Cell choices, parasitics and constraints, once the design is linked.
proc setup_timing {} {
  set_dont_use $::dont_use
  source $::platform/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops the power grid analysis. Values are the extraction rules'.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  read_constraints constraints/func.sdc
}

# Every stage after the floorplan starts from the previous stage's database.
proc load_design {database} {
  read_db $database
  setup_timing
}

# The functional constraints of a design whose scan chains are stitched: the scan ports get their
# budgets too.
proc read_stitched_constraints {} {
  read_constraints constraints/func.sdc
  read_constraints constraints/func_scan.sdc
}

# Stages after scan stitching.
proc load_stitched_design {database} {
  read_db $database
  setup_timing
  read_constraints constraints/func_scan.sdc
}

# scan_en and test_mode are constants in both modes, so port buffering and electrical repair would
# pass them by. In run full-4 the test_mode net was left without an input buffer and nine of its pins
# went over the 320 ps slew limit at SS. The script runs with both ports free, and the functional
# values are read again afterwards.
proc with_test_ports_free {script} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  uplevel 1 $script
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Hold repair with scan_en free, so that the shift paths from each QN to the next SI get their hold
# buffers too.
proc repair_hold_free_scan {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# The scripted register columns are packed and fixed, so their flops keep their footprints. They are
# not made untouchable, because the repairs then stop (RSZ-3006, RSZ-3009) where a buffer would go
# beside a column flop's pin. A column flop that a repair made wider takes the SLVT cell of its old
# size instead, which is faster and fits the column; one resized within its footprint keeps the new
# cell.
proc column_masters {columns} {
  set masters {}
  foreach inst $columns {
    dict set masters $inst [$inst getMaster]
  }
  return $masters
}

proc fit_columns {masters} {
  dict for {inst master} $masters {
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      set fast [[ord::get_db] findMaster [regsub {_(L|R|SL)$} [$master getName] _SL]]
      puts "column flop [plain_name $inst] widened by repair, set to [$fast getName]"
      $inst swapMaster $fast
    }
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Instance names as the netlist and the constraints spell them, without odb's escapes.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# A constraint whose object query matches nothing stops the flow.
proc read_constraints {file} {
  tee -variable log [list read_sdc $file]
  set misses [regexp -all -line {^\[WARNING STA-\d+\].*} $log]
  if {$misses} {
    error "$file: $misses warnings while reading the constraints"
  }
}

proc check_constrained {} {
  tee -variable log { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
  if {[string trim $log] ne ""} {
    error "timing setup is incomplete (unconstrained endpoints, unclocked registers or loops)"
  }
}

# Each bank lies inside the core on the site grid, overlaps no other, and faces its lane channel.
proc check_macros {banks} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  foreach inst $banks {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    if {([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend faults "$name is off the row grid"
    }
    regexp {gen_bank\[(\d+)\]} [plain_name $inst] -> index
    set facing [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $facing} {
      lappend faults "$name is [$inst getOrient], expected $facing"
    }
    foreach other $banks {
      if {$other eq $inst} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal bank placement: [join $faults {; }]"
  }
}

proc check_pins_placed {} {
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
      error "pin [$term getName] is not placed"
    }
  }
}

# Every supply pin sits on its net and, once the cells are legal, each net reaches the grid's pins
# without a floating part.
proc check_supplies {{grid 1}} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} { puts "unconnected supply: [$inst getName]/[[$term getMTerm] getName]" }
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are unconnected"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# Registers that stand as bit-ordered columns in each lane's channel, {unit register pin_group}, from
# the inner bank (2l) eastwards and from the outer bank (2l+1) westwards. The unit is the bank or the
# solver lane, and each column lines up with the bank pins of its group.
set inner_columns {{bank rd_data_q rd_out} {bank wr_data_q wd_in} {lane a_q rd_out} {lane product_q rd_out} {lane result_q wd_in}}
set outer_columns {{bank rd_data_q rd_out} {bank wr_data_q wd_in} {lane b_q rd_out}}

proc column_register {lane bank unit register} {
  if {$unit eq "bank"} {
    return "u_solver.gen_bank\[$bank\].u_bank.$register"
  }
  return "u_solver.gen_lane\[$lane\].u_lane.$register"
}
