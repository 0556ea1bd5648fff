set block [ord::get_db_block]

# One spare NAND of the elbow's middle group a site to the east
set inst [$block findInst spare_g10_nand2_1]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus FIRM
