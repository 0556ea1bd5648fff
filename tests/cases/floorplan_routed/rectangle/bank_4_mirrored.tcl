# Bank 4's SRAM mirrored in place, its pins away from its channel
set block [ord::get_db_block]
set sram [$block findInst {g_bank[4].u_bank.u_sram.u_macro}]
lassign [$sram getLocation] x y
# The floorplan holds the SRAMs firm: freed for the move, and held again
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setLocation $x $y
$sram setPlacementStatus FIRM
