# A 2 um piece of M8 joins the routed wire of the upd_valid net; M8 and M9
# carry supply only
set block [ord::get_db_block]
set wire [[$block findNet upd_valid] getWire]
set box [$wire getBBox]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [expr {[$box xMin] + 2 * [$block getDbUnitsPerMicron]}] [$box yMin]
$encoder end
