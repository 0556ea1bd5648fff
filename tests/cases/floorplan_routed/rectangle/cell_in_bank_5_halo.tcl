# A logic cell of bank 5's engine moved to 0.5 um above bank 5's SRAM,
# inside its 1.08 um halo
set block [ord::get_db_block]
set cell NULL
foreach inst [$block getInsts] {
    if {[string match {g_bank\\\[5\\\].u_bank._*} [$inst getName]] && [string match NAND2* [[$inst getMaster] getName]]} {
        set cell $inst
        break
    }
}
if {$cell eq "NULL"} {
    error "case: no NAND2 cell in bank 5's engine"
}
set box [[$block findInst {g_bank[5].u_bank.u_sram.u_macro}] getBBox]
$cell setLocation [expr {[$box xCenter] - [$box xCenter] % 54}] [expr {[$box yMax] + 500}]
