set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_qstate_ram.u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

set bterm [$block findBTerm deq_valid]
set old [lindex [$bterm getBPins] 0]
set layer [[lindex [$old getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
set x [expr {[$die xMax] / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 84}] [expr {$x + 24}] [$die yMax]
$pin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
