yosys -import

# Functional models of the standard cells in the slow libraries. Liberty
# gives the clock gate only a state table, which read_liberty leaves out,
# so the gate and the SRAM come from the bench's own models.
source $::env(TECH_DIR)/tech.tcl
foreach lib $slow_libs {
    if {![string match *fakeram* [file tail $lib]]} {
        read_liberty -ignore_miss_func $lib
    }
}
write_verilog -noattr $::env(SCAN_CELL_MODELS)
