# Worst paths of the routed design for the run records: setup of each clock, hold, and the clock-gate
# enables, at one corner and in one mode, with sign-off's extracted parasitics.
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set signoff [expr {[info exists ::env(PATHS_SIGNOFF)] ? $::env(PATHS_SIGNOFF) : "build/signoff/full"}]

rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file [string map [list _SS_ _${::corner}_] $file]
}
source flow/platform.tcl
source flow/common.tcl
set ::clock_tree_built 1
read_db build/flow/6_final.odb
read_spef $signoff/parasitics/$corner.spef
foreach file [dict get {func {constraints/func.sdc constraints/func_scan.sdc} shift {constraints/shift.sdc}} $mode] {
  read_constraints $file
}

# LOGIC LEVELS
proc levels {path_end} {
  set count 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      incr count
    }
  }
  return [expr {$count - 1}]
}

puts "PATHS $mode $corner"
# The worst path into a register or port of each clock. The reset bounds end on set pins and are left out.
foreach clock {clk_core clk_mac} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack -to [get_clocks $clock]] {
    if {![string match */SETN [get_full_name [get_property $path_end endpoint]]]} {
      lappend ends $path_end
    }
  }
  if {[llength $ends]} {
    set end [lindex $ends 0]
    puts [format "setup %s: slack %.1f ps, %s to %s, %d logic levels" $clock [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [levels $end]]
    report_checks -path_delay max -to [get_property $end endpoint] -fields {slew cap fanout} -digits 1
  }
}
set ends [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
set end [lindex $ends 0]
puts [format "hold: slack %.1f ps, %s to %s" [get_property $end slack] \
  [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
report_checks -path_delay min -to [get_property $end endpoint] -digits 1

# CLOCK-GATE ENABLES
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
  set ends [find_timing_paths -path_delay max -to [get_pins [get_full_name $inst]/ENA]]
  if {![llength $ends]} {
    puts "gate enable [get_full_name $inst]: no timed path"
    continue
  }
  set end [lindex $ends 0]
  puts [format "gate enable %s: slack %.1f ps from %s" [get_full_name $inst] [get_property $end slack] \
    [get_full_name [get_property $end startpoint]]]
}

# PORT LAUNCH
# mac_in_tready must change only just after clk_mac rising edges. With set and clear arcs followed,
# a latch or a reset pin in the port's fan-in is an error, and so is a path to the port that starts
# anywhere but the clock pin of a flop on clk_mac's rising edge.
set ::sta_preset_clear_arcs_enabled 1
set port [get_ports mac_in_tready]
set fanin_cells {}
foreach cell [all_fanin -to $port -flat -only_cells] {
  lappend fanin_cells [get_full_name $cell]
}
set faults {}
foreach cell [all_registers -level_sensitive -cells] {
  if {[get_full_name $cell] in $fanin_cells} {
    lappend faults "latch [get_full_name $cell]"
  }
}
foreach start [all_fanin -to $port -flat -startpoints_only] {
  if {[regexp {^rst_} [get_full_name $start]]} {
    lappend faults "reset pin [get_full_name $start]"
  }
}
set launch_pins {}
foreach pin [all_registers -edge_triggered -rise_clock clk_mac -clock_pins] {
  lappend launch_pins [get_full_name $pin]
}
set starts {}
set slack ""
foreach path_end [find_timing_paths -path_delay max -to $port -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $path_end startpoint]]
  if {$start ni $launch_pins} {
    lappend faults "path from $start"
  }
  lappend starts $start
  if {$slack eq "" || [get_property $path_end slack] < $slack} {
    set slack [get_property $path_end slack]
  }
}
if {![llength $starts]} {
  lappend faults "no timed path"
}
puts [format "port launch: mac_in_tready from %s, worst setup slack %s ps" [join [lsort -unique $starts] {, }] $slack]
if {[llength $faults]} {
  error "port launch: [join $faults {; }]"
}
