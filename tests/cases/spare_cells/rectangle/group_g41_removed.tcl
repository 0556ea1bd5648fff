set block [ord::get_db_block]

# The base grid's group by the north edge at (43.5, 136.8) um goes, cells and tie net. Of the
# grid's groups it leaves the widest gap: on the first placement a standard cell 29.4 um from a nand2.
set net [$block findNet spare_g41_tie]
$net setDoNotTouch 0
foreach inst [$block getInsts] {
    if {[string match spare_g41_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
odb::dbNet_destroy $net
