set block [ord::get_db_block]

# The loads of revision bit 0 move to its tie-high, as a metal change turns
# the bit, while the RTL still gives VALUE 8'h00
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\[0\]\.u_tie_(high|low)$} [string map {\\ ""} [$inst getName]] -> side]} {
        set cell($side) $inst
        $inst setDoNotTouch 0
    }
}
set low_net [[$cell(low) findITerm L] getNet]
set high_net [[$cell(high) findITerm H] getNet]
if {$high_net eq "NULL"} {
    set high_net [odb::dbNet_create $block revision_case_bit0]
    [$cell(high) findITerm H] connect $high_net
}
$low_net setDoNotTouch 0
$high_net setDoNotTouch 0
foreach iterm [$low_net getITerms] {
    if {[$iterm getInst] ne $cell(low)} {
        $iterm disconnect
        $iterm connect $high_net
    }
}
foreach net [list $low_net $high_net] {
    $net setDoNotTouch 1
}
foreach side {high low} {
    $cell($side) setDoNotTouch 1
}
