set block [ord::get_db_block]

# Bit 0's loads to the other tie cell of its pair, past dont_touch
set high [[$block findInst {u_ahb_regs.u_revision.g_bit[0].u_tie_high}] findITerm H]
set low [[$block findInst {u_ahb_regs.u_revision.g_bit[0].u_tie_low}] findITerm L]
set from $low
set to $high
if {[$high getNet] ne "NULL" && [llength [[$high getNet] getITerms]] > 1} {
    set from $high
    set to $low
}
[$to getInst] setDoNotTouch 0
if {[$to getNet] eq "NULL"} {
    $to connect [odb::dbNet_create $block case_revision_0]
}
[$from getNet] setDoNotTouch 0
[$to getNet] setDoNotTouch 0
foreach iterm [[$from getNet] getITerms] {
    if {$iterm ne $from} {
        $iterm disconnect
        $iterm connect [$to getNet]
    }
}
