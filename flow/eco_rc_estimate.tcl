# The ECO's database is made from its DEF and has no routing guides. A global
# route of every net, on the copy in memory whose wires are taken off first,
# gives the estimate that the correlation compares with the extraction.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(TECH_DIR)/layers.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
global_route
