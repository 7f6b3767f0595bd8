source flow/platform.tcl
source flow/common.tcl
load_design build/flow/2_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STRAP PITCH
# Each M9 pair (VDD, VSS) is centred on a bank column, so the banks' M4 supply pins reach the
# straps by stacked vias. The pitch divides the distance between the inner and the outer column.
set strap_width 1.6
set strap_spacing 0.4
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set columns {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend columns [microns [[$inst getBBox] xMin]]
    set bank_width [microns [[$inst getMaster] getWidth]]
  }
}
set columns [lsort -real -unique $columns]
if {[llength $columns] != 2} {
  error "expected two bank columns, found [llength $columns]"
}
lassign $columns inner outer
set separation [expr {$outer - $inner}]
set vertical_pitch [expr {$separation / max(2, round($separation / 13.0))}]
set vertical_offset [expr {fmod($inner + ($bank_width - $pair_width) / 2 - [microns [$core xMin]], $vertical_pitch)}]

# M8 runs parallel to the rails, so each M8 strap lies right above a rail of its own net and no
# wider than 0.24 um. A wider strap would cover rails of the other net along their whole length and
# cut them off from M9. Row 0 is R0: VSS rails lie on multiples of 0.54 um from the core's bottom
# edge and VDD rails halfway between.
set rail_width 0.24
set rail_spacing [expr {0.81 - $rail_width}]
set horizontal_pitch 5.4
set horizontal_offset [expr {0.27 - $rail_width / 2}]

# CORE GRID
# Rails on M1 and M2, straps on M8 and M9 only, and stacked vias from the rails straight to M9, so
# M3 to M7 stay free for signals. The M9 straps are the block's supply pins.
# Each stack has one cut a layer, so it takes one M3 track and its cuts sit on wires of their own
# width. A stack as wide as the 1.6 um strap (44 cuts on VIA23) cuts every M3, M5 and M7 track under
# the strap at each rail, which the global router counts as a small loss of capacity; in run full-1
# the detailed router's shorts stood in stripes at the strap pitch. Two cuts side by side put V6
# cuts 34 nm apart, below the kit's 45 nm (V6.S.1-2-3).
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $vertical_pitch -offset $vertical_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1


# BANK GRID
define_pdn_grid -name banks -macro -cells fakeram7_64x21 -voltage_domains Core -halo {1.08 1.08 1.08 1.08}
# Over the banks the via arrays keep a cut pitch of 100 nm and at most six columns. In run full-4 the
# 80 nm pitch put V8 cuts 40 nm apart against the kit's 57 nm (V8.S.1-2, 532 markers), and the full
# arrays drew M7 pads 1.55 um wide against at most 640 nm (M7.W.2, 28 markers). At 100 nm the V6
# cuts stand 68 nm apart (at least 45 nm) and six columns keep the M7 pads near 530 nm.
add_pdn_connect -grid banks -layers {M4 M9} -cut_pitch {0.1 0.1} -max_columns 6

pdngen

# M8 STRAPS
# pdngen counts rails near an M8 strap as cut off from M9, so the M8 straps are drawn once the rails
# are joined, each over a rail of its own net and clear of the banks. Where an M9 strap of the same
# net crosses, the rail's via stack joins the M8 strap through its M8 pad.
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set keepouts {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - 1.08}] [expr {[microns [$box yMin]] - 1.08}] \
      [expr {[microns [$box xMax]] + 1.08}] [expr {[microns [$box yMax]] + 1.08}]]
  }
}
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]
set swires {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  dict set swires $name [lindex [$net getSWires] 0]
}
for {set centre [expr {$bottom + 0.27}]} {$centre + 0.81 < $top} {set centre [expr {$centre + $horizontal_pitch}]} {
  foreach {name y} [list VDD $centre VSS [expr {$centre + 0.81}]] {
    set low [expr {$y - $rail_width / 2}]
    set high [expr {$y + $rail_width / 2}]
    set spans [list [list $left $right]]
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$high <= $y0 || $low >= $y1} continue
      set cut {}
      foreach span $spans {
        lassign $span a b
        if {$x0 > $a} { lappend cut [list $a [expr {min($b, $x0)}]] }
        if {$x1 < $b} { lappend cut [list [expr {max($a, $x1)}] $b] }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span a b
      if {$b - $a < 2.0} continue
      odb::dbSBox_create [dict get $swires $name] $m8 [ord::microns_to_dbu $a] [ord::microns_to_dbu $low] \
        [ord::microns_to_dbu $b] [ord::microns_to_dbu $high] STRIPE
    }
  }
}

puts [format "pdn: M9 pitch %.3f um offset %.3f um, M8 pitch %.3f um" $vertical_pitch $vertical_offset $horizontal_pitch]

# CHECKS
check_supplies

write_db build/flow/3_pdn.odb
