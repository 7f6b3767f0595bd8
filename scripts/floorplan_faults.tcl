read_db build/flow/4_place.odb
set block [ord::get_db_block]

# BANK TURNED
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [string match "*gen_bank*0*" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# PIN ON THE WRONG EDGE
set pin [lindex [[$block findBTerm dsp_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]

file mkdir build/flow/check
write_db build/flow/check/faulty.odb
