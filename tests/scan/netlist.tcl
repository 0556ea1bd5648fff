foreach name {SCAN_DATABASE SCAN_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan netlist: environment variable $name is not set"
    }
}
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# BAD INPUT
# A failure case edits the database in memory before the netlist is written;
# it may read the chain list
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
    set chain_list $::env(SCAN_CHAINS)
    source $::env(SCAN_CASE)
}

# NETLIST
# Fillers, decaps and taps have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|FILLERxp5|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan netlist: [llength [$block getInsts]] instances, [llength $physical] physical-only masters left out"
