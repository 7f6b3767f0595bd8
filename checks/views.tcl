set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set copies $::env(VIEWS_COPIES)

# VIEWS
# The kit's technology and row site, and nothing of the block but its hand-off views.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/wadmal_acq.lef
read_liberty $views/wadmal_acq_$corner.lib
read_verilog $out/wadmal_quad.v
link_design wadmal_quad

# FOUR COPIES
# In a row with a routing channel between neighbours, every other copy mirrored about its vertical
# axis, as the integration notes allow.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster wadmal_acq]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr {round($::env(VIEWS_CHANNEL) * [$block getDbUnitsPerMicron])}]
set die_width [expr {$copies * $width + ($copies + 1) * $channel}]
set die_height [expr {$height + 2 * $channel}]
set micron [$block getDbUnitsPerMicron]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {double($die_width) / $micron}] [expr {double($die_height) / $micron}]] \
  -core_area [list 0 0 [expr {double($die_width) / $micron}] [expr {double($die_height) / $micron}]]
for {set copy 0} {$copy < $copies} {incr copy} {
  set inst [$block findInst u$copy]
  $inst setOrient [expr {$copy % 2 ? "MY" : "R0"}]
  $inst setLocation [expr {$channel + $copy * ($width + $channel)}] $channel
  $inst setPlacementStatus FIRM
}
set overlaps 0
foreach a [$block getInsts] {
  foreach b [$block getInsts] {
    if {$a eq $b} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin] && [$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin]} {
      incr overlaps
    }
  }
}

# BOUNDARY TIMING
read_sdc $out/wadmal_quad_$corner.sdc
tee -variable setup_report {check_setup -verbose -unconstrained_endpoints}
foreach {line name} [regexp -all -inline -line {^  (\S+)$} $setup_report] {
  puts "UNCONSTRAINED $name"
}
report_checks -path_delay max -group_path_count 4 -digits 1
report_checks -path_delay min -group_path_count 4 -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "VIEWS overlaps %d setup %.1f ps hold %.1f ps" \
  [expr {$overlaps / 2}] [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
