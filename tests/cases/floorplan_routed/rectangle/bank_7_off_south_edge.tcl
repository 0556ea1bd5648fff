# Bank 7's SRAM 2.16 um up from the south edge
set block [ord::get_db_block]
set sram [$block findInst {g_bank[7].u_bank.u_sram.u_macro}]
lassign [$sram getLocation] x y
# The floorplan holds the SRAMs firm: freed for the move, and held again
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y + 2160}]
$sram setPlacementStatus FIRM
