set block [ord::get_db_block]

# A spare NAND that the ECO uses goes back to its group's tie, its output open
set inst [$block findInst spare_ahb_regs_nand2_1]
set tie [$block findNet spare_ahb_regs_tie]
$inst setDoNotTouch 0
$tie setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
foreach pin {A B} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $tie
}
[$inst findITerm Y] disconnect
