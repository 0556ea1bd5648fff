set block [ord::get_db_block]

# The unit and channel groups lose their xor2 spares; the base grid keeps its 36
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_xor2_\d+$} [$inst getName] -> group] && ![regexp {^g\d\d$} $group]} {
        [$block findNet spare_${group}_tie] setDoNotTouch 0
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
