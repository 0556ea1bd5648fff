# scan_en moved from the west edge to the east edge, among the decoder's pins
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm scan_en]
set pin [lindex [$bterm getBPins] 0]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
set y [expr {[$die yMin] + 40044}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] [expr {[$die xMax] - 84}] [expr {$y - 12}] [$die xMax] [expr {$y + 12}]
$pin setPlacementStatus FIRM
