# A logic cell of bank 7's engine, outside the channel's group, straddles the
# west edge of bank 7 and 8's pin channel. The legalizer keeps whole cells
# out of an exclusive region, so such a cell was moved there afterwards.
set block [ord::get_db_block]
set cell NULL
foreach inst [$block getInsts] {
    if {[string match {g_bank\\\[7\\\].u_bank._*} [$inst getName]] && [string match NAND2* [[$inst getMaster] getName]]} {
        set cell $inst
        break
    }
}
if {$cell eq "NULL"} {
    error "case: no NAND2 cell in bank 7's engine"
}
set box [lindex [[$block findRegion sram_channel_7_8] getBoundaries] 0]
$cell setLocation [expr {[$box xMin] - [[$cell getMaster] getWidth] / 2}] [$box yCenter]
