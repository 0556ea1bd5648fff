# A row of ten sites just above bank 9's SRAM, inside its 1.08 um halo
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set box [[$block findInst {g_bank[9].u_bank.u_sram.u_macro}] getBBox]
odb::dbRow_create $block halo_row $site [$box xMin] [$box yMax] R0 HORIZONTAL 10 [$site getWidth]
