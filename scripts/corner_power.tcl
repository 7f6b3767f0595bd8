# Full-load power and supply current of the routed design at one corner, for the integration notes.
# The activity is the bench's workload case on the final netlist (make check-power_ratio writes it),
# and the parasitics are sign-off's.
source checks/load.tcl

set corner [setting POWER_CORNER TT]
set volts [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
set workload [setting POWER_WORKLOAD build/checks/bench/6_final/workload.saif]
set spef [setting POWER_SPEF build/signoff/full/parasitics/$corner.spef]

source $platform/liberty_suppressions.tcl
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $dates {
    set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    read_liberty [expr {[file exists $file.gz] ? "$file.gz" : $file}]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x21.lib
read_design build/flow/6_final.odb
read_sdc constraints/func.sdc
read_spef $spef
set_propagated_clock [all_clocks]
read_saif -scope bench_trace/bench/dut $workload

# design_power gives {internal switching leakage total} for the whole design, then for the sequential,
# combinational, clock, macro and pad groups. The banks are the macro group, from their typical view at
# every corner.
set power [sta::design_power [sta::cmd_scene]]
set total [lindex $power 3]
set banks [lindex $power 19]
puts [format "POWER %s %.2f V: cells %.2f mW, banks %.2f mW, total %.2f mW, current %.1f mA" \
  $corner $volts [expr {($total - $banks) * 1e3}] [expr {$banks * 1e3}] [expr {$total * 1e3}] [expr {$total / $volts * 1e3}]]
