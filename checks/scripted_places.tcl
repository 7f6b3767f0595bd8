source checks/load.tcl

set design [setting PLACES_DESIGN build/flow/6_final.odb]
set table [setting PLACES_TABLE build/flow/columns.tsv]
set tolerance 0.5

# SCRIPTED LOCATIONS
# One row per register bit, tab-separated: instance, x and y of the cell's origin in microns, after a
# header row.
if {![file exists $table]} {
  result scripted_places 0 "$table does not exist"
}
set channel [open $table]
set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
if {[llength $rows] == 0} {
  result scripted_places 0 "$table lists no register"
}

if {[catch {read_design $design} message]} {
  result scripted_places 0 "cannot read $design: $message"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
}

# DISPLACEMENT
set worst 0.0
set worst_name ""
set missing {}
set outside 0
foreach row $rows {
  set fields [split [string trimright $row "\r"] "\t"]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
    result scripted_places 0 "unreadable row in $table: $row"
  }
  lassign $fields name x y
  if {![dict exists $instances $name]} {
    lappend missing $name
    continue
  }
  lassign [[dict get $instances $name] getLocation] placed_x placed_y
  set distance [expr {hypot(double($placed_x) / $units - $x, double($placed_y) / $units - $y)}]
  if {$distance > $tolerance} {
    incr outside
  }
  if {$distance >= $worst} {
    set worst $distance
    set worst_name $name
  }
}
if {[llength $missing]} {
  result scripted_places 0 "[llength $missing] scripted registers are not in $design, first [lindex $missing 0]"
}

result scripted_places [expr {$outside == 0}] [format "%d of %d scripted registers beyond %.1f um, worst %.3f um (%s)" \
  $outside [llength $rows] $tolerance $worst $worst_name]
