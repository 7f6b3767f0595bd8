set platform $::env(FLOW_HOME)/platforms/asap7

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc result {name passed figure} {
  puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $figure"
  exit [expr {$passed ? 0 : 1}]
}

# A database as it stands, or a DEF or netlist on the kit's LEFs.
proc read_design {path {top wadmal_acq}} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  if {[string match *.odb $path]} {
    read_db $path
    return
  }
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram7_64x21.lef
  if {[string match *.def $path]} {
    read_def $path
  } else {
    read_verilog $path
    link_design $top
  }
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Taps, fill and decap have no function and are not counted as cells.
proc physical_only {master} {
  return [expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
