# Bank 0's SRAM 6.048 um east, narrowing the pin channel it shares with
# bank 1 to under 8 um
set block [ord::get_db_block]
set sram [$block findInst {g_bank[0].u_bank.u_sram.u_macro}]
lassign [$sram getLocation] x y
# The floorplan holds the SRAMs firm: freed for the move, and held again
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + 6048}] $y
$sram setPlacementStatus FIRM
