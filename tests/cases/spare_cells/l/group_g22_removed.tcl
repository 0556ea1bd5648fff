set block [ord::get_db_block]

# The base grid's group at the south-east of the east arm goes, cells and tie net. Release 4.0's
# placement keeps every cell within 25 um of a nand2 without the elbow's middle group, g10, which
# earlier layouts needed.
set net [$block findNet spare_g22_tie]
$net setDoNotTouch 0
foreach inst [$block getInsts] {
    if {[string match spare_g22_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
odb::dbNet_destroy $net
