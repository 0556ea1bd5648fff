# upd_valid moved from the east edge to the middle of the north edge, on M4
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm upd_valid]
set pin [lindex [$bterm getBPins] 0]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
set x [expr {[$die xCenter] - [$die xCenter] % 48 + 12}]
odb::dbBox_create $pin $layer [expr {$x - 12}] [expr {[$die yMax] - 84}] [expr {$x + 12}] [$die yMax]
$pin setPlacementStatus FIRM
