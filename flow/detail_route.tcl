source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners global_route
source $::env(TECH_DIR)/layers.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set reports $layout_dir/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $stage_db(detail_route)
write_def $layout_dir/8_route.def

# CHECKER
# The router's checker, run afresh on the routed database
detailed_route -check_only -output_drc $reports/route_check.rpt

# TIMING
# Parasitics extracted from the routed metal, the same rules at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/8_route.spef
read_spef -corner slow $layout_dir/8_route.spef
read_spef -corner fast $layout_dir/8_route.spef
# Port budgets on the extracted arrivals, as at global route
read_layout_sdc
report_stage detail_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/route_hold_paths.rpt
