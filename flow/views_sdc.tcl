foreach name {TECH_DIR LAYOUT_DIR VIEWS_MODE_SDC VIEWS_SDC_OUTPUT VIEWS_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: environment variable $name is not set"
    }
}
set_thread_count $::env(VIEWS_THREADS)
source $::env(TECH_DIR)/tech.tcl

# ONE MODE
# Both corners are loaded as in the flow, so the port budgets take the same
# reference register; write_sdc then resolves them into plain commands
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_DIR)/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc $::env(VIEWS_SDC_OUTPUT)
