# A hold buffer of a path that does not end at an SRAM stands in the middle
# of bank 2 and 3's pin channel, as a member of the channel's group, where
# the repair commands put the cells they make
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    error "case: no hold buffer in the design"
}
set buffer [$block findInst [lindex [lsort -dictionary $names] 0]]
set group [$block findGroup sram_channel_2_3]
set box [lindex [[$group getRegion] getBoundaries] 0]
$buffer setLocation [$box xCenter] [$box yCenter]
$group addInst $buffer
