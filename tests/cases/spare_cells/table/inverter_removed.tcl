set block [ord::get_db_block]

# A spare inverter of grid group g08 is gone from the layout
set inst [$block findInst spare_g08_inv_1]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $inst
