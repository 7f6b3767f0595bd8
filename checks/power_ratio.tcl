source checks/load.tcl

set design [setting POWER_DESIGN build/flow/6_final.odb]
set idle [setting POWER_IDLE build/checks/bench/6_final/idle.saif]
set workload [setting POWER_WORKLOAD build/checks/bench/6_final/workload.saif]
set scope [setting POWER_SCOPE bench_trace/bench/dut]
set spef [setting POWER_SPEF build/checks/power/6_final.spef]
set limit 15.0

foreach file [list $idle $workload] {
  if {![file exists $file]} {
    result power_ratio 0 "$file does not exist"
  }
}

# TYPICAL CORNER
# TT, 0.70 V and 25 C. The bank's view is typical only.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz
                 SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x21.lib

if {[catch {read_design $design} message]} {
  result power_ratio 0 "cannot read $design: $message"
}
set routed [string match *.odb $design]
read_sdc [setting POWER_SDC constraints/func.sdc]

# PARASITICS
# Extracted from the routed database with the kit's rules. A netlist has none, and its figure says so.
if {$routed} {
  file mkdir [file dirname $spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  if {[catch {write_spef $spef; read_spef $spef} message]} {
    result power_ratio 0 "no parasitics from $design: $message"
  }
  set_propagated_clock [all_clocks]
}

# STANDARD-CELL POWER
# design_power gives {internal switching leakage total} for the whole design, then for the sequential,
# combinational, clock, macro and pad groups. The banks are the macro group.
proc cell_power {activity} {
  read_saif -scope $::scope $activity
  tee -variable annotation {report_activity_annotation}
  set annotated 0
  set unannotated 0
  foreach {- source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
  if {$annotated == 0} {
    result power_ratio 0 "no activity annotated from [file tail $activity]"
  }
  set power [sta::design_power [sta::cmd_scene]]
  return [list [expr {[lindex $power 3] - [lindex $power 19]}] [expr {100.0 * $annotated / ($annotated + $unannotated)}]]
}

lassign [cell_power $idle] idle_power idle_annotated
lassign [cell_power $workload] workload_power workload_annotated
if {$workload_power <= 0} {
  result power_ratio 0 "no standard-cell power under the workload"
}
set ratio [expr {100.0 * $idle_power / $workload_power}]
set basis [expr {$routed ? "routed [file tail $design] with extracted parasitics" : "[file tail $design] without parasitics"}]
result power_ratio [expr {$ratio <= $limit}] [format "idle %.3f mW over workload %.3f mW = %.1f%% (limit %.0f%%), %s, activity on %.0f%% and %.0f%% of pins" \
  [expr {$idle_power * 1e3}] [expr {$workload_power * 1e3}] $ratio $limit $basis $idle_annotated $workload_annotated]
