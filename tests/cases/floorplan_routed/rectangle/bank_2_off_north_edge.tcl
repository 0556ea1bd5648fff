# Bank 2's SRAM 2.16 um down from the north edge
set block [ord::get_db_block]
set sram [$block findInst {g_bank[2].u_bank.u_sram.u_macro}]
lassign [$sram getLocation] x y
# The floorplan holds the SRAMs firm: freed for the move, and held again
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y - 2160}]
$sram setPlacementStatus FIRM
