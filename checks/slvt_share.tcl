source checks/load.tcl

set design [setting SLVT_DESIGN build/flow/6_final.odb]
set limit 35.0
if {[catch {read_design $design} message]} {
  result slvt_share 0 "cannot read $design: $message"
}

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  result slvt_share 0 "$design holds no cells"
}

set share [expr {100.0 * $slvt / $cells}]
result slvt_share [expr {$share <= $limit}] [format "%d of %d cells SLVT (%.1f%%, limit %.0f%%) in %s" $slvt $cells $share $limit [file tail $design]]
