# Worst paths of the routed design for the run records: setup of each clock, hold, the clock-gate
# enables and the launch of mac_in_tready, at one corner and in one mode, with sign-off's extracted
# parasitics.
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set signoff [expr {[info exists ::env(PATHS_SIGNOFF)] ? $::env(PATHS_SIGNOFF) : "build/signoff/full"}]
set database [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "build/flow/6_final.odb"}]
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$signoff/parasitics/$corner.spef"}]

rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file [string map [list _SS_ _${::corner}_] $file]
}
source flow/platform.tcl
source flow/common.tcl
set ::clock_tree_built 1
read_db $database
read_spef $spef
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
# anywhere but the output of a flop on clk_mac's rising edge.
set ::sta_preset_clear_arcs_enabled 1
set port [get_ports mac_in_tready]
set fanin_cells {}
foreach cell [get_fanin -to $port -flat -only_cells] {
  lappend fanin_cells [get_full_name $cell]
}
set faults {}
foreach cell [all_registers -level_sensitive -cells] {
  if {[get_full_name $cell] in $fanin_cells} {
    lappend faults "latch [get_full_name $cell]"
  }
}
foreach start [get_fanin -to $port -flat -startpoints_only] {
  if {[regexp {^rst_} [get_full_name $start]]} {
    lappend faults "reset pin [get_full_name $start]"
  }
}
set launch_pins {}
foreach pin [all_registers -edge_triggered -rise_clock clk_mac -output_pins] {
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
puts [format "port launch: mac_in_tready from %s, worst setup slack %.1f ps" [join [lsort -unique $starts] {, }] $slack]
if {[llength $faults]} {
  error "port launch: [join $faults {; }]"
}

# CORE RESET AT THE OPEN FLOP
# The copy of the core reset closes the port at the first rising edge that finds it at the open
# flop's D pin. The delay from rst_core_n, the clock arrival and the flop's setup give how long
# before an edge a fall must come to close the port there.
set open_flop [get_cells u_fifo_in.wr_open*]
set open_d [get_pins [get_full_name $open_flop]/D]
set ends [find_timing_paths -path_delay max -from [get_ports rst_core_n] -to $open_d]
if {![llength $ends]} {
  error "no path from rst_core_n to the open flop"
}
set reach [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
set clock_pin [get_pins [get_full_name $open_flop]/CLK]
puts [format "core reset at the open flop: D %.1f ps after rst_core_n, clk_mac at the clock pin %.1f to %.1f ps after its pin" \
  $reach [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
report_checks -path_delay max -from [get_clocks clk_mac] -to $open_d -digits 1
