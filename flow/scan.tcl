source flow/platform.tcl
source flow/common.tcl
load_design build/flow/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and Vt under the same name, so that the column
# placement and the constraints still find it. SE comes from scan_en. SI is tied low until the chains
# are stitched, sharing one tie cell among 16 flops in name order.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

set replaced 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [string map {DFFHQN SDFH} [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan findITerm SE] connect $scan_enable

  if {$replaced % 16 == 0} {
    set tie_net [odb::dbNet_create $block scan_tie_[expr {$replaced / 16}]]
    set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$replaced / 16}]]
    [$tie findITerm L] connect $tie_net
  }
  [$scan findITerm SI] connect $tie_net
  incr replaced
}
global_connect
puts "scan: $replaced flops replaced, [expr {($replaced + 15) / 16}] tie cells"

# CHECKS
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFFH* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "$plain flops have no scan twin"
}
check_supplies

write_db build/flow/3_scan.odb
