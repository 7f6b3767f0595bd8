# SCRIPTED LOCATIONS
# The table of the register columns as flow/columns.tcl placed them: one row per fixed flop, its
# instance name and the x and y of its origin in microns. checks/scripted_places.tcl compares the
# routed database against it. The table is generated; it is not committed.
source flow/platform.tcl
source flow/common.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
read_db $out/3_columns.odb
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "FIRM"} continue
  lassign [$inst getLocation] x y
  lappend rows [format "%s\t%.3f\t%.3f" [plain_name $inst] [microns $x] [microns $y]]
}
if {[llength $rows] == 0} {
  error "$out/3_columns.odb holds no fixed flop"
}
set channel [open $out/columns.tsv w]
puts $channel "instance\tx_um\ty_um"
puts $channel [join [lsort $rows] "\n"]
close $channel
puts "columns table: [llength $rows] flops in $out/columns.tsv"
