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

# PORT LATCH WINDOW
# A core reset that reaches the port latch just before it closes moves mac_in_tready after the
# falling edge. The latch closes at its clock pin's late falling arrival, and the port follows the
# latch's D pin through the latch and the port buffer. The MAC's budget begins its output delay
# before the next rising edge at the mean clock arrival. The window is how late the port can move.
set latch u_ready_latch.u_cell
set period [get_property [get_clocks clk_mac] period]
set close [get_property [get_pins $latch/CLK] arrival_max_fall]
set d_arrival [get_property [lindex [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $latch/D]] 0] points] end] arrival]
set through 0
set out 0
foreach path_end [find_timing_paths -path_delay max -through [get_pins $latch/Q] -to [get_ports mac_in_tready] \
                    -group_path_count 2 -endpoint_path_count 2] {
  set points [get_property $path_end points]
  set q_arrival [get_property [lindex $points 0] arrival]
  set out [expr {max($out, [get_property [lindex $points end] arrival] - $q_arrival)}]
  if {$q_arrival > $d_arrival} { set through [expr {max($through, $q_arrival - $d_arrival)}] }
}
if {$through == 0} {
  error "no path through the port latch was launched from its D pin"
}
set pass [expr {$through + $out}]
set output_delay [dict get {func 1600 shift 2000} $mode]
set budget [expr {$period + [mean_clock_arrival clk_mac] - $output_delay}]
puts [format "port latch window: closes %.1f ps after the falling edge, passes to the pin in %.1f ps, budget from %.1f ps after it, port up to %.1f ps late" \
  [expr {$close - $period / 2}] $pass [expr {$budget - $period / 2}] [expr {$close + $pass - $budget}]]
