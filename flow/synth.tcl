yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7

# SYNTH_HIERARCHY=keep keeps every module apart for the cells-by-unit table and writes to build/units,
# so that it never replaces the flow's flat netlist.
set hierarchy flatten
if {[info exists ::env(SYNTH_HIERARCHY)]} { set hierarchy $::env(SYNTH_HIERARCHY) }
if {$hierarchy ni {flatten keep}} { error "SYNTH_HIERARCHY must be flatten or keep, not '$hierarchy'" }
set out [expr {$hierarchy eq "keep" ? "build/units" : "build/flow"}]
set corr_lanes $::env(CORR_LANES)
set sources [split [exec python3 -c "import json; print('\\n'.join(json.load(open('design.json'))\['files'\]))"] "\n"]
file mkdir $out/lib $out/reports

# LIBRARIES
# LVT comes first, so flops, ties and clock cells are LVT. The slow corner sets the mapping.
set liberty {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123} {
    set name asap7sc7p5t_[subst $group].lib
    set source $platform/lib/NLDM/$name
    if {[file exists $source.gz]} {
      exec gzip -dc $source.gz > $out/lib/$name
    } else {
      file copy -force $source $out/lib/$name
    }
    lappend liberty $out/lib/$name
  }
}
set flop_liberty $out/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set bank_liberty $platform/lib/NLDM/fakeram7_64x21.lib

# Cells kept out of mapping. DFFHQx4 has no scan twin, so every flop maps to DFFHQN.
# The thin x1p and xp cells crowd the pins, and scan flops and clock gates are placed by hand.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
set liberty_args {}
foreach file $liberty { lappend liberty_args -liberty $file }

foreach file [concat $liberty $bank_liberty] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# ELABORATION
read_slang --top wadmal_acq -G CORR_LANES=$corr_lanes --keep-hierarchy --ignore-assertions -j 8 {*}$sources
setattr -unset init
hierarchy -check -top wadmal_acq
yosys proc

# The sequencer loads its gate enables from the next state, so fsm_extract would keep the binary state
# as three unnamed flops beside a one-hot copy. The state stays binary and keeps its name.
setattr -set fsm_encoding {"none"} acq_sequencer*/w:state

# Register outputs are held until the flops are named after them. Without this, flattening keeps the
# name of a port that the register drives (rd_data for rd_data_q), and the column placement finds nothing.
setattr -set keep 1 -set register_output 1 t:\$*dff* %co:+\[Q\] w:* %i

# GENERIC SYNTHESIS
# No abc inside synth and no full-adder map: one delay-driven abc run at the end is faster at this size.
set operators [list -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
set flatten [expr {$hierarchy eq "keep" ? "" : "-flatten"}]
synth -top wadmal_acq {*}$flatten {*}$operators -run :fine
synth -top wadmal_acq {*}$flatten {*}$operators -run fine:check
delete t:\$print
chformal -remove

yosys rename -wire
setattr -unset keep -unset register_output w:* a:register_output %i
opt -purge

# MAPPING
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D 888

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# REPORTS AND NETLIST
tee -o $out/reports/synth_check.txt check -mapped -assert
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args -liberty $bank_liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
