source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners cts
source $::env(TECH_DIR)/layers.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set reports $layout_dir/reports

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M5 to M7; M8 and M9 carry the grid only.
# The route stops with an error where overflow is left.
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_first

# REPAIR
# On global-route parasitics, with the routes updated for moved and new cells
global_route -start_incremental
repair_design
# Margins from the measured loss to detailed route: setup none, hold up
# to 3 ps
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_final.rpt
check_placement -verbose -report_file_name $reports/groute_check.rpt
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/groute_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/groute_hold_paths.rpt

write_db $stage_db(global_route)
