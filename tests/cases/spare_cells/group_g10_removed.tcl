set block [ord::get_db_block]

# The base grid's group in the middle of the elbow goes, cells and tie net
set net [$block findNet spare_g10_tie]
$net setDoNotTouch 0
foreach inst [$block getInsts] {
    if {[string match spare_g10_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
odb::dbNet_destroy $net
