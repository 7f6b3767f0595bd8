# EXTRACTION
# Parasitics of a routed database, written as SPEF for the stages that time it. This session writes
# no database: one written after extract_parasitics reads back with broken wires. In run full-3 the
# router's check found 1 marker in a 10 um window of 5_route.odb and 20,033 in the same window of
# that database written again after extraction (shorts to the rails, minimum area, corner spacing).
source flow/platform.tcl
source flow/common.tcl
set out [expr {[info exists ::env(BACKEND_OUT)] ? $::env(BACKEND_OUT) : "build/flow"}]
set stage $::env(EXTRACT_STAGE)
set ::clock_tree_built 1
load_stitched_design $out/$stage.odb

# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
puts "extract: $out/$stage.spef written"
