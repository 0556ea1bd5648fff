source [file join [file dirname [info script]] common.tcl]
read_stage scan_stitch
source $::env(TECH_DIR)/layers.tcl

# GLOBAL PLACEMENT
# Timing-driven, with the port budgets timed against the clock tree still to
# come. Not routability-driven: global routes of this placement end without
# overflow, so cells need no swelling for wires.
global_placement -timing_driven -virtual_cts -density $place_density

# REPAIR AND LEGALIZATION
# scan_en reaches every scan flop and gets its buffer tree here
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose -report_file_name $layout_dir/reports/place_check.rpt

# CHECKS
# The flow stops on an open supply pin or an unconstrained endpoint
global_connect
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies] > 0} {
    error "place: [llength $open_supplies] supply pins are open, such as [lindex $open_supplies 0]"
}
if {![check_setup -verbose -unconstrained_endpoints]} {
    error "place: check_setup finds faults in the constraints"
}

# TIMING
# First as the layout repairs it (scan_en free), then as sign-off reads func
# (scan_en held at 0)
estimate_parasitics -placement
set reports $layout_dir/reports
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 >> $reports/place_wns.rpt
report_worst_slack -min -digits 1 >> $reports/place_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $stage_db(place)
write_def $layout_dir/5_place.def

set_case_analysis 0 [get_ports scan_en]
if {![check_setup -verbose -unconstrained_endpoints]} {
    error "place: check_setup finds faults in the constraints with scan_en at 0"
}
report_worst_slack -max -digits 1 > $reports/place_func_wns.rpt
report_tns -digits 1 >> $reports/place_func_wns.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/place_func_paths.rpt

# Where the ten worst paths spend their time: the start (clock to output of
# the start flop, or the input delay of a port), logic cells, buffers and
# inverters, and wires. Clocks are ideal before the tree, so skew is nil.
proc path_budget {path_end} {
    set points [get_property $path_end points]
    set previous [get_property [lindex $points 0] arrival]
    set budget [dict create start $previous logic 0.0 buffer 0.0 wire 0.0]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$arrival - $previous}]
        set previous $arrival
        if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] eq "input"} {
            set kind wire
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            set kind buffer
        } else {
            set kind logic
        }
        dict set budget $kind [expr {[dict get $budget $kind] + $delay}]
    }
    return $budget
}
set worst [open $reports/place_func_worst.txt w]
set register_paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -from [all_registers -clock_pins] -to [all_registers -data_pins]]
foreach {title path_ends} [list "all paths" [find_timing_paths -path_delay max -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack] "register to register" $register_paths] {
    puts $worst "$title"
    puts $worst [format "%8s %7s %7s %7s %7s  %-8s %s -> %s" slack start logic buffer wire dominant start end]
    foreach path_end [lrange $path_ends 0 9] {
        set budget [path_budget $path_end]
        set dominant [expr {[dict get $budget wire] > [dict get $budget logic] + [dict get $budget buffer] ? "wire" : "logic"}]
        puts $worst [format "%8.1f %7.1f %7.1f %7.1f %7.1f  %-8s %s -> %s" [get_property $path_end slack] \
            [dict get $budget start] [dict get $budget logic] [dict get $budget buffer] [dict get $budget wire] \
            $dominant [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}
close $worst

# CONGESTION
# A global route for the congestion figures only; the database is saved above
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
