set insts [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set box [[lindex $insts 0] getBBox]
[lindex $insts 1] setPlacementStatus PLACED
[lindex $insts 1] setLocation [expr {[$box xMin] + 1000}] [$box yMin]
[lindex $insts 1] setPlacementStatus FIRM
