foreach name {TECH_DIR PLACED_DB PLACED_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "placed_netlist: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(PLACED_DB)

# NETLIST
# Tap cells have no function and no timing view, so the netlist leaves them out
write_verilog -remove_cells [list $tap_cell] $::env(PLACED_NETLIST)
