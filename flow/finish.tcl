source flow/platform.tcl
source flow/common.tcl
set out [expr {[info exists ::env(BACKEND_OUT)] ? $::env(BACKEND_OUT) : "build/flow"}]
set ::clock_tree_built 1
load_stitched_design $out/5_eco_clean.odb
file mkdir $out/reports

set block [ord::get_db_block]

# FILL
# Every free site of every row gets a filler of the Vt implant beside it. Decap cells are left out,
# because their M1 shapes would meet the routed M1 wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# CHECKS
check_placement -verbose
check_supplies
check_antennas -report_file $out/reports/6_final_antennas.rpt
if {![design_is_routed]} {
  error "some nets are not routed"
}
report_design_area

# DATABASE, DEF AND NETLIST
# The netlist leaves out the cells without logic: taps and fillers.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $out/6_final.v

# GDS
# KLayout streams the DEF with the platform's layer map and places the kit's cells as instances of
# their own GDS. The technology file names its LEFs by absolute path, since KLayout reads relative
# paths from the DEF's folder and would drop the vias without an error. The banks have no layout, so
# they stay empty cells.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_64x21.lef
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set entries ""
foreach lef $lefs {
  append entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set channel [open $out/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

set layouts {}
foreach vt {L R SL} {
  lappend layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram7_64x21}
exec klayout -zz -rd design_name=wadmal_acq -rd in_def=$out/6_final.def -rd in_files=[join $layouts] \
  -rd seal_file= -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: $out/6_final.gds written"
