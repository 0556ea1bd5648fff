source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] margins.tcl]
source [file join [file dirname [info script]] channel_regions.tcl]
read_stage scan_stitch
source $::env(TECH_DIR)/layers.tcl

# GLOBAL PLACEMENT
# Timing-driven, with the port budgets timed against the clock tree still to
# come. Not routability-driven: global routes of this placement end without
# overflow, so cells need no swelling for wires. Timing weights the nets, but
# the placer leaves the netlist alone (-keep_resize_below_overflow 0): its own
# buffering added 5,870 cells in release 3.0's baseline, 5,541 of them (396 um2)
# still in the routed layout, while the repair below and the later stages,
# which work to the stage margins, hold timing on their own. With the RTL's
# new gates, the same flow routed 14,189 um2 of cells with the placer's
# buffering and 13,892 without it.
global_placement -timing_driven -virtual_cts -keep_resize_below_overflow 0 -density $place_density

# PORT BUFFERS
# Every port that switches meets one buffer beside its pin. buffer_ports
# leaves out the clock inputs, which enter the tree's root buffer, and inputs
# under case analysis (scan_mode), which get theirs from insert_buffer.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell $hold_buffer -load_pins $load_pins -load_pins_on_diff_nets \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_buffer -net_name port_buffer
}

# Each port buffer stands at its pin; legalization moves it to the next site.
# Repair leaves it and the port's net alone from here on, so that it stays
# there and no hold buffer comes between it and the pin.
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $dbu)}]
    [lindex $buffers 0] setLocation $x $y
    [lindex $buffers 0] setDoNotTouch 1
    $net setDoNotTouch 1
    lappend port_buffers [lindex $buffers 0]
}

# REPAIR AND LEGALIZATION
# scan_en reaches every scan flop and gets its buffer tree here. The setup
# margin is the stage's, for the clock tree still to come. The repair works
# on the whole design: at 1.000 ns, repair limited to the cells of the paths
# under the margin (-few_cells) changed no cell on 108 such endpoints, while
# the whole repair reached +148.8 ps and 0.9% less area on the same placement.
estimate_parasitics -placement
source [file join [file dirname [info script]] net_limits.tcl]
repair_design -max_wire_length $signal_max_wire_length
repair_timing -setup -setup_margin $stage_margin(place,setup)
release_channel_outsiders place
detailed_placement
# Port buffers stay by their pins, where wire length would pull them away
foreach buffer $port_buffers {
    $buffer setPlacementStatus LOCKED
}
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
