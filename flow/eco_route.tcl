source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set started [clock seconds]
read_corner_libraries
read_db $layout_dir/eco_groute.odb
set ::clock_tree_built 1
read_layout_sdc
source $::env(TECH_DIR)/rc.tcl
set_wire_rc -clock -layer M5
source $::env(TECH_DIR)/layers.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set reports $layout_dir/reports

# DETAILED ROUTE
# The wires that the edit stage kept are loaded as they are; the nets whose
# wires it destroyed are routed on their new guides
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $layout_dir/eco_route.odb
write_def $layout_dir/eco_route.def

# CHECKER
detailed_route -check_only -output_drc $reports/eco_route_check.rpt

# TIMING
# Parasitics extracted from the routed metal, the same rules at both corners,
# as the release's route stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/eco_route.spef
read_spef -corner slow $layout_dir/eco_route.spef
read_spef -corner fast $layout_dir/eco_route.spef
read_layout_sdc
report_stage eco_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_route_electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/eco_route_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/eco_route_hold_paths.rpt

# Setup and hold at each corner, first as repaired (scan_en free), then as
# the functional mode reads them (scan_en at 0)
proc corner_figures {corner} {
    set figures {}
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0.0]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        set worst [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
        if {[llength $worst] == 0} {
            error "eco_route: no $check path at the $corner corner"
        }
        lappend figures [format "%s_wns %.1f %s_tns %.1f %s_failing %d" $check \
            [get_property [lindex $worst 0] slack] $check $total $check [llength $paths]]
    }
    return [join $figures " "]
}
set timing [open $reports/eco_route_timing.txt w]
foreach view {layout func} {
    if {$view eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    foreach corner {slow fast} {
        puts $timing "$view $corner [corner_figures $corner]"
    }
}
unset_case_analysis [get_ports scan_en]
close $timing

set runtime [open $reports/eco_route_runtime.txt w]
puts $runtime "eco_route [expr {[clock seconds] - $started}]"
close $runtime
