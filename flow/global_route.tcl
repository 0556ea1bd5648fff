source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] margins.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] sram_branch.tcl]
source [file join [file dirname [info script]] channel_regions.tcl]
read_stage_corners cts
source $::env(TECH_DIR)/layers.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set reports $layout_dir/reports

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M5 to M7; M8 and M9 carry the grid only.
# The route stops with an error where overflow is left.
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
# Port budgets count from a register picked on the parasitics present when
# the constraints are read: read them again now that there are some
read_layout_sdc
report_stage groute_first

# REPAIR
# On global-route parasitics, with the routes updated for moved and new cells
global_route -start_incremental

# SRAM CLOCK LEAD
# The tree stage set each lead on placement estimates with the kit's
# extraction rules. On the global routes, with the same rules, the estimate
# put the registers' clock pins 0.3 ps late on the mean and every SRAM's
# within 3 ps of extraction; with the set-up's own values, 10.6 ps and 6 to
# 17 ps late. So each lead is trimmed again here on the estimate with the
# rules, and repair then goes on with the set-up's values. The trim sizes
# the channel and tap buffers and removes delay buffers, but adds none. In
# release 1.0 it took out bank 0's three delay buffers and put three new
# ones in. The buffer inserter placed one of them 21 um down the channel
# from the SRAM's pin, and the lead was timed on global routes that no
# longer reached the moved pins and had none for the new net, so the 43 um
# of extra wire went unseen: the trim's 47.6 ps came out as 41.7 ps.
set block [ord::get_db_block]
set sram_lead_band 3.0
set_extraction_rules_file $rcx_rules
estimate_parasitics -global_routing
foreach sram [get_cells -filter {ref_name == fakeram7_128x64} *] {
    set sram_name [get_full_name $sram]
    set clock_pins($sram_name) [sram_driving_registers $sram_name]
    set first_lead($sram_name) [sram_lead $sram_name $clock_pins($sram_name)]
    set trimmed_lead($sram_name) $first_lead($sram_name)
    if {abs($first_lead($sram_name) - $sram_lead_aim) > $sram_lead_band} {
        set trimmed_lead($sram_name) [trim_sram_branch $block $sram_name $clock_pins($sram_name) global_routing 0]
    }
}
source $::env(TECH_DIR)/rc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

source [file join [file dirname [info script]] net_limits.tcl]
repair_design -max_wire_length $signal_max_wire_length
# Setup to the stage margin and the ECO headroom's share (margins.tcl)
repair_timing -setup -setup_margin [expr {max($stage_margin(global_route,setup), $groute_setup_repair)}]
# Hold 1 ps over the margin and in func mode's view too, as at the tree
repair_hold_except_sram_inputs [expr {$stage_margin(global_route,hold) + 1}]
release_channel_outsiders global_route
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_final.rpt
check_placement -verbose -report_file_name $reports/groute_check.rpt
global_connect

# LEADS ON THE FINAL ROUTES
# Timed again once repair, legalization and the incremental route are done
set_extraction_rules_file $rcx_rules
estimate_parasitics -global_routing
set lead_report [open $reports/groute_sram_lead.txt w]
puts $lead_report "fast corner, late arrivals, global routes with the extraction rules; lead aimed at $sram_lead_aim ps"
puts $lead_report [format "%-34s %9s %9s %9s %6s  %s" sram lead_ps trimmed final_ps delays sizes]
foreach sram_name [lsort [array names first_lead]] {
    set branch [sram_clock_branch $block $sram_name]
    puts $lead_report [format "%-34s %9.1f %9.1f %9.1f %6d  %s" $sram_name $first_lead($sram_name) \
        $trimmed_lead($sram_name) [sram_lead $sram_name $clock_pins($sram_name)] \
        [llength [sram_branch_delays $block $sram_name]] [lmap inst $branch {[$inst getMaster] getName}]]
}
close $lead_report
source $::env(TECH_DIR)/rc.tcl
set_wire_rc -clock -layer M5

# REPORTS
estimate_parasitics -global_routing
report_stage global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/groute_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/groute_hold_paths.rpt

write_db $stage_db(global_route)
