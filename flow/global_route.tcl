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

# SRAM CLOCK LEAD
# The clock tree stage chose each SRAM's tap on placement estimates; on
# global routes, which price the long tap wires by their layers, the lead
# moves by up to 30 ps. Here each SRAM's lead on the mean of its driving
# registers (fast corner, early arrivals) is brought near 38 ps, which reads
# 41 to 46 ps on the routed design at the fast corner and 44 to 57 ps at the
# typical one: a delay buffer goes in while the lead is over 44 ps or comes
# out while it is under 32 ps, then the buffer that drives the pin and the
# tap buffer take the size that comes closest.
set block [ord::get_db_block]
set sram_lead_aim 38.0
set sram_lead_high 44.0
set sram_lead_low 32.0
proc sram_lead {sram_name clock_pins} {
    set sum 0.0
    foreach pin $clock_pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_min_rise]}]
    }
    return [expr {$sum / [llength $clock_pins] - [get_property [get_pins $sram_name/clk] arrival_min_rise]}]
}
# Buffers from the SRAM's clock pin back to the tree: delay buffers, the
# channel buffer, the tap buffer
proc sram_clock_branch {block sram_name} {
    set branch {}
    set iterm [[$block findInst $sram_name] findITerm clk]
    while {1} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || ![string match sram_clock* [[$driver getInst] getName]]} {
            return $branch
        }
        lappend branch [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
}
proc best_size {inst sram_name clock_pins} {
    $inst setDoNotTouch 0
    set best_cell [[$inst getMaster] getName]
    set best_miss 1e9
    foreach cell $::clock_buffers {
        replace_cell [$inst getName] $cell
        estimate_parasitics -global_routing
        set miss [expr {abs([sram_lead $sram_name $clock_pins] - $::sram_lead_aim)}]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best_cell $cell
        }
    }
    replace_cell [$inst getName] $best_cell
    $inst setDoNotTouch 1
    return $best_cell
}
set lead_report [open $reports/groute_sram_lead.txt w]
puts $lead_report [format "%-34s %9s %9s %7s %7s  %s" sram lead_ps trimmed added removed sizes]
foreach sram [get_cells -filter {ref_name == fakeram7_128x64} *] {
    set sram_name [get_full_name $sram]
    set inputs [get_pins -of_objects $sram -filter {direction == input && name != clk}]
    set clock_pins {}
    foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            lappend clock_pins [get_full_name $cell]/CLK
        }
    }
    set first_lead [sram_lead $sram_name $clock_pins]
    set lead $first_lead
    set added 0
    set removed 0
    while {$lead > $sram_lead_high && $added < 4} {
        set channel_buffer [lindex [sram_clock_branch $block $sram_name] 0]
        set delay [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $sram_name/clk] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay]
        set delay [$block findInst [get_full_name $delay]]
        [[$delay findITerm Y] getNet] setSigType CLOCK
        $delay setDoNotTouch 1
        if {[$channel_buffer getGroup] ne "NULL"} {
            [$channel_buffer getGroup] addInst $delay
        }
        estimate_parasitics -global_routing
        set lead [sram_lead $sram_name $clock_pins]
        incr added
    }
    while {$lead < $sram_lead_low} {
        set delay [lindex [sram_clock_branch $block $sram_name] 0]
        if {$delay eq "" || ![string match sram_clock_delay* [$delay getName]]} {
            break
        }
        set pin_net [[$delay findITerm Y] getNet]
        set feed_net [[$delay findITerm A] getNet]
        set load [[$block findInst $sram_name] findITerm clk]
        if {[llength [$pin_net getITerms]] != 2} {
            break
        }
        $delay setDoNotTouch 0
        [$delay findITerm A] disconnect
        [$delay findITerm Y] disconnect
        $load disconnect
        $load connect $feed_net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $pin_net
        estimate_parasitics -global_routing
        set lead [sram_lead $sram_name $clock_pins]
        incr removed
    }
    set branch [sram_clock_branch $block $sram_name]
    set sizes [list [best_size [lindex $branch 0] $sram_name $clock_pins] \
        [best_size [lindex $branch end] $sram_name $clock_pins]]
    estimate_parasitics -global_routing
    puts $lead_report [format "%-34s %9.1f %9.1f %7d %7d  %s" $sram_name $first_lead \
        [sram_lead $sram_name $clock_pins] $added $removed $sizes]
}
close $lead_report

source [file join [file dirname [info script]] net_limits.tcl]
repair_design -max_wire_length $signal_max_wire_length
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
