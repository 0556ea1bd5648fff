# upd_valid kept in its place on the east edge, but drawn on M8, which
# carries supply only
set block [ord::get_db_block]
set bterm [$block findBTerm upd_valid]
set pin [lindex [$bterm getBPins] 0]
set box [$pin getBBox]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M8] {*}$corners
$pin setPlacementStatus FIRM
