# imp_valid moved from the south edge to the west edge, on M4
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm imp_valid]
set pin [lindex [$bterm getBPins] 0]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
set y [expr {[$die yMin] + 10044}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] [$die xMin] [expr {$y - 12}] [expr {[$die xMin] + 84}] [expr {$y + 12}]
$pin setPlacementStatus FIRM
