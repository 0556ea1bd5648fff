foreach name {TECH_DIR LAYOUT_DIR VIEWS_DIR VIEWS_CORNER VIEWS_SDC VIEWS_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: environment variable $name is not set"
    }
}
set_thread_count $::env(VIEWS_THREADS)
source $::env(TECH_DIR)/tech.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# ONE CORNER
# Each corner has a session of its own: with several corners loaded,
# write_timing_model gives the fast model the slow corner's clock to output
set libraries [dict get [dict create slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/9_final.odb

# The views' SDC is the functional one without set_driving_cell, which the
# timing model would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# PARASITICS
# The kit's rules hold one model, which the flow extracts at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/implied_pricer_$corner.spef
read_spef $views/implied_pricer_$corner.spef
report_parasitic_annotation

# TIMING MODEL
write_timing_model -library_name implied_pricer_$corner -cell_name implied_pricer $views/implied_pricer_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3
