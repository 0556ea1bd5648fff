set block [ord::get_db_block]

# The six groups of the SRAM pin channels go, cells and tie nets
set tie_nets {}
foreach net [$block getNets] {
    if {[string match spare_channel_*_tie [$net getName]]} {
        $net setDoNotTouch 0
        lappend tie_nets $net
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_channel_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net $tie_nets {
    odb::dbNet_destroy $net
}
