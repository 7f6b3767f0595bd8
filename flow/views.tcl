set out [expr {[info exists ::env(BACKEND_OUT)] ? $::env(BACKEND_OUT) : "build/flow"}]
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/views"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]

# ONE CORNER A SESSION
# With several corners loaded, every timing model would take the slow corner's clock-to-output, so
# each corner's views come from a session of their own. The platform's slow libraries are swapped
# for the corner's twins as they are read.
if {$corner ne ""} {
  rename read_liberty read_liberty_file
  proc read_liberty {file} {
    read_liberty_file [string map [list _SS_ _${::corner}_] $file]
  }
}
source flow/platform.tcl
source flow/common.tcl
set ::clock_tree_built 1
read_db $out/6_final.odb
file mkdir $views $out/reports

if {$mode ne ""} {
  # HAND-OFF CONSTRAINTS
  # The mode's constraints as the sign-off reads them, written back as plain SDC: every port budget
  # names its clock and the register whose clock arrival it counts from, chosen with the SS
  # parasitics. The set arcs that the functional reset bound follows are a timer setting, which the
  # integration notes give.
  set files [dict get {func {constraints/func.sdc constraints/func_scan.sdc} shift {constraints/shift.sdc}} $mode]
  read_spef $views/wadmal_acq_SS.spef
  foreach file $files {
    read_constraints $file
  }
  write_sdc -no_timestamp -digits 4 $views/wadmal_acq_$mode.sdc
  puts "views: $mode constraints in $views"
} elseif {$corner eq ""} {
  # ABSTRACT AND NETLIST
  write_abstract_lef -bloat_occupied_layers $views/wadmal_acq.lef
  set physical {TAPCELL_ASAP7_75t_L}
  foreach vt {L R SL} {
    lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $physical $views/wadmal_acq.v
  file copy -force $out/6_final.gds $views/wadmal_acq.gds
  puts "views: layout, abstract and netlist in $views"
} else {
  set_dont_use $::dont_use

  # MODEL CONSTRAINTS
  # The functional constraints, less the driving cell on the clock ports. The timing model would
  # otherwise add that cell's delay to every arc, and the chip's own clock tree drives these pins.
  set source [open constraints/func.sdc]
  set text [read $source]
  close $source
  set drivers [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
  if {$drivers != 1} {
    error "constraints/func.sdc: expected one set_driving_cell on all inputs, found $drivers"
  }
  set model_constraints $out/views_$corner.sdc
  set channel [open $model_constraints w]
  puts -nonewline $channel $text
  close $channel
  read_constraints $model_constraints
  read_constraints constraints/func_scan.sdc

  # PARASITICS
  # The kit has one set of extraction rules, which serves every corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/wadmal_acq_$corner.spef
  read_spef $views/wadmal_acq_$corner.spef

  # TIMING AT THIS CORNER
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/6_final_setup_$corner.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/6_final_hold_$corner.rpt
  report_clock_latency > $out/reports/6_final_clock_latency_$corner.rpt
  puts "views $corner:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min

  # TIMING MODEL
  write_timing_model -library_name wadmal_acq_$corner -cell_name wadmal_acq $views/wadmal_acq_$corner.lib
  puts "views: $corner model and parasitics in $views"
}
