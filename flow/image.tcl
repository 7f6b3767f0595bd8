source flow/platform.tcl
read_db $::env(IMAGE_DATABASE)

# CELL BOXES BY UNIT
# One line per placed cell: unit, then its box in microns. The picture is drawn by flow/image.py.
set block [ord::get_db_block]
set units {u_solver.gen_bank u_solver.gen_lane u_solver.u_matrix_loader u_solver.u_reciprocal u_solver
           u_correlator u_recovery u_preamble u_ingress u_sequencer u_stream_rx u_status_tx u_fifo_in u_fifo_out}
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $channel "die [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set name [string map {\\ {}} [$inst getName]]
  set unit other
  foreach prefix $units {
    if {[string match "$prefix*" $name]} {
      set unit $prefix
      break
    }
  }
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    set unit physical
  }
  set box [$inst getBBox]
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
    [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}
close $channel
