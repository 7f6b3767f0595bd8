source flow/platform.tcl
source flow/common.tcl

read_verilog build/flow/1_synth.v
link_design wadmal_acq
setup_timing

# The buffers that abc put in are removed. Repair after placement buffers the nets that need it.
remove_buffers

set block [ord::get_db_block]

# AREA
# Flops are counted at the size of their scan twins, which replace them before placement.
set cell_area 0.0
set bank_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend banks $inst
    set bank_area [expr {$bank_area + [area_of $master]}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
}
if {[llength $banks] != 8} {
  error "expected 8 banks, found [llength $banks]"
}

# OUTLINE
# A 1.4:1 core at 54% utilization of cells and banks, in whole row pairs and sites. The die keeps the
# same ratio with a margin of 8 rows.
set utilization 0.54
set ratio 1.4
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $bank_area) / $utilization}]

# Taps and end caps also count: two end caps and one tap per 25 um in each row, plus the end caps
# beside the banks.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set rows [expr {sqrt($core_area / $ratio) / $row_height}]
set taps [expr {$rows * (2 + sqrt($core_area * $ratio) / 25) + 8 * 2 * (11.2 + 2.16) / $row_height}]
set core_area [expr {($cell_area + $bank_area + $taps * [area_of $tap_master]) / $utilization}]
set core_height [expr {2 * $row_height * round(sqrt($core_area / $ratio) / (2 * $row_height))}]
set core_width [expr {$site_width * round($ratio * $core_height / $site_width)}]
set margin_y [expr {8 * $row_height}]
set margin_x [expr {$site_width * round($ratio * $margin_y / $site_width)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, banks %.1f um2, core %.3f x %.3f um" $cell_area $bank_area $core_width $core_height]

# BANK STRIPES
# One stripe per solver lane along the east edge, lane 0 to the south. Bank 2l+1 is flush with the
# east core edge, pins facing west, and bank 2l is mirrored with its pins facing east. The channel
# between them holds the lane's datapath and both banks' registers at the core's utilization.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set stripe_height [expr {$core_height / 4}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

set bank_of {}
foreach inst $banks {
  regexp {gen_bank\[(\d+)\]} [plain_name $inst] -> index
  dict set bank_of $index $inst
}

set channel_width 0.0
set column_rows [expr {21 * 0.192 / $row_height}]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_area 0.0
  set column_width 0.0
  set widths {}
  set flop_widths {}
  set scripted {}
  foreach {bank side} [list [expr {2 * $lane}] $inner_columns [expr {2 * $lane + 1}] $outer_columns] {
    foreach column $side {
      lassign $column unit register
      lappend scripted [column_register $lane $bank $unit $register]
    }
  }
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[$inst isBlock]} continue
    if {[string match "u_solver.gen_lane\\\[$lane\\\].*" $name] ||
        [string match "u_solver.gen_bank\\\[[expr {2 * $lane}]\\\].*" $name] ||
        [string match "u_solver.gen_bank\\\[[expr {2 * $lane + 1}]\\\].*" $name]} {
      set lane_area [expr {$lane_area + [area_of [$inst getMaster]]}]
    }
    if {[regexp {^(.*)\[(\d+)\]\$} $name -> register bit] && $register in $scripted} {
      set twin [[ord::get_db] findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
      dict set widths $register [expr {max($bit + 1, [dict exists $widths $register] ? [dict get $widths $register] : 0)}]
      dict set flop_widths $register [microns [$twin getWidth]]
    }
  }
  dict for {register bits} $widths {
    set column_width [expr {$column_width + ceil(double($bits) / $column_rows) * [dict get $flop_widths $register]}]
  }

  # The channel holds the lane's cells at the core's utilization, and no less than its register
  # columns with 8 um between them for the multipliers.
  set channel_width [expr {max($channel_width, $lane_area / ($utilization * $stripe_height), $column_width + 8.0)}]
}
set channel_width [expr {$site_width * ceil($channel_width / $site_width)}]

# Bank origins sit on every eighth row, where the row grid meets the M4 track grid (0.048 um), so
# the data pins lie on tracks.
for {set lane 0} {$lane < 4} {incr lane} {
  set rows_below [expr {8 * round(($lane * $stripe_height + ($stripe_height - $bank_height) / 2) / (8 * $row_height))}]
  set y [expr {$core_bottom + $rows_below * $row_height}]
  set outer_x [expr {$core_right - $bank_width}]
  set inner_x [expr {$outer_x - $channel_width - $bank_width}]
  place_macro -macro_name [[dict get $bank_of [expr {2 * $lane}]] getName] -location [list $inner_x $y] -orientation MY -exact
  place_macro -macro_name [[dict get $bank_of [expr {2 * $lane + 1}]] getName] -location [list $outer_x $y] -orientation R0 -exact
}
foreach inst $banks {
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: lane channel %.3f um" $channel_width]

# KEEP-OUTS
# Rows stop 20 sites (1.08 um) and 4 rows short of each bank, which leaves the bank pins their access
# on M4 and keeps the register columns clear of the bank edge.
set halo_x [expr {20 * $site_width}]
set halo_y [expr {4 * $row_height}]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# Pins are spread evenly along their edge in data-flow order, on M4 at the west edge and on M5 at
# the north and south edges. The core clock enters at the middle of the south edge.
proc place_edge {edge pins from to} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $pins]
  set step [expr {($to - $from) / max(1, $count)}]
  set pitch 0.048
  set index 0
  foreach pin $pins {
    set along [expr {0.012 + $pitch * round(($from + ($index + 0.5) * $step - 0.012) / $pitch)}]
    switch $edge {
      west { place_pin -pin_name $pin -layer M4 -location [list 0.096 $along] -pin_size {0.192 0.024} }
      north { place_pin -pin_name $pin -layer M5 -location [list $along [expr {[microns [$die yMax]] - 0.096}]] -pin_size {0.024 0.192} }
      south { place_pin -pin_name $pin -layer M5 -location [list $along 0.096] -pin_size {0.024 0.192} }
    }
    incr index
  }
}
proc bus {name width {descending 1}} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[[expr {$descending ? $width - 1 - $i : $i}]\]"
  }
  return $bits
}

set west [concat dsp_tap_load [bus dsp_tap 160] [bus dsp_phase 16] dsp_start dsp_valid \
  [bus dsp_start_position 6] [bus dsp_sample 288]]
place_edge west $west $margin_y [expr {$die_height - $margin_y}]

set north [concat [bus mac_in_tdata 64 0] mac_in_tvalid mac_in_tlast mac_in_tready clk_mac rst_mac_n \
  mac_out_tready mac_out_tvalid mac_out_tlast [bus mac_out_tdata 64 0]]
place_edge north $north $margin_x [expr {$die_width - $margin_x}]

set middle [expr {$die_width / 2}]
place_edge south [concat [bus scan_in 16 0] scan_en test_mode rst_core_n] $margin_x [expr {$middle - 1}]
place_edge south clk_core [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_edge south [bus scan_out 16 0] [expr {$middle + 1}] [expr {$die_width - $margin_x}]

# TIE CELLS
# Synthesis leaves one tie cell per value. Each load gets its own, left unplaced for the placer to put
# beside it, since a tie placed at its load's pin before placement sits off the rails.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# CHECKS
check_macros $banks
check_pins_placed

write_db build/flow/2_floorplan.odb
