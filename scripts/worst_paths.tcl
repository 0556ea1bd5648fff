foreach name {TECH_DIR PATHS_DATABASE PATHS_SPEF PATHS_SDC PATHS_REPORT PATHS_COUNT PATHS_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "worst_paths: environment variable $name is not set"
    }
}
foreach name {PATHS_DATABASE PATHS_SPEF PATHS_SDC} {
    if {![file readable $::env($name)]} {
        error "worst_paths: no file $::env($name) ($name)"
    }
}
set_thread_count $::env(PATHS_THREADS)
source $::env(TECH_DIR)/tech.tcl

# SLOW CORNER, FUNCTIONAL MODE
# Read as slack_by_unit.tcl reads it: slow libraries alone, the func SDC with
# its derates, the detailed-route stage's extraction
set_cmd_units -time ps
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(PATHS_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
source $::env(TECH_DIR)/rc.tcl
read_spef $::env(PATHS_SPEF)

# CLASSES
# A path's class comes from its two ends. The walker's step is the recurrence
# from a slot's remaining quantity through the bank minimum and the step
# minimum back to the remaining quantity (stages 1 to 3).
proc pin_unit {name} {
    if {[string first / $name] < 0} {
        return ports
    }
    set instance [file dirname $name]
    return [expr {[string first . $instance] < 0 ? "top" : [lindex [split $instance .] 0]}]
}

proc step_register {name} {
    return [regexp {u_walker_(bid|offer)\.(g_slot\[\d+\]\.u_slot\.(remaining|active)|bank_minimum|bank_empty|bank_exhaust|step_minimum|step_go)} $name]
}

proc path_class {start end start_cell end_cell} {
    if {$start_cell eq "fakeram7_128x64"} {
        return "SRAM output"
    }
    if {$end_cell eq "fakeram7_128x64"} {
        return "SRAM input"
    }
    if {[string first / $start] < 0 || [string first / $end] < 0} {
        return "port"
    }
    if {[string match ICG* $end_cell]} {
        return "clock gate enable"
    }
    if {[step_register $start] && [step_register $end]} {
        return "walker step"
    }
    return "[pin_unit $start] to [pin_unit $end]"
}

proc vt_of {cell} {
    if {[string match *_SL $cell]} {
        return SLVT
    }
    if {[string match *_L $cell]} {
        return LVT
    }
    if {[string match *_R $cell]} {
        return RVT
    }
    return other
}

# PATHS
# One path for each of the worst endpoints. The report's lines after the
# startpoint's pin are the data path: an input pin's increment is its wire,
# an output pin's the cell's arc.
# find_timing_paths gives the count for each path group, so the worst of all
# groups are sorted here; its slack is in seconds
set ends [find_timing_paths -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
    error "worst_paths: no timed path"
}
set ends [lrange [lsort -real -index 1 [lmap path_end $ends {list $path_end [expr {1e12 * [$path_end slack]}]}]] 0 $::env(PATHS_COUNT)-1]
set report [open $::env(PATHS_REPORT) w]
puts $report "setup at the slow corner, func mode, [file tail $::env(PATHS_DATABASE)] with [file tail $::env(PATHS_SPEF)],\
    [file tail $::env(PATHS_SDC)]; the [llength $ends] worst endpoints, one path each; times in ps"
puts $report "depth: cells after the launching register or port (buffers and inverters in brackets);\
    cell and wire: shares of the data path's delay from the clock pin or port"
puts $report [format "%3s %8s %6s %9s %6s %6s %-22s %-24s %s" rank slack depth buffers cell_% wire_% vt_cells class "start -> end"]
set rank 0
set class_count [dict create]
foreach entry $ends {
    lassign $entry path_end slack
    incr rank
    set path [$path_end path]
    set start_pin [get_full_name [[$path start_path] pin]]
    set end_pin [get_full_name [$path pin]]
    set start_cell ""
    set end_cell ""
    if {[string first / $start_pin] >= 0} {
        set start_cell [get_property [get_cells -of_objects [get_pins $start_pin]] ref_name]
    }
    if {[string first / $end_pin] >= 0} {
        set end_cell [get_property [get_cells -of_objects [get_pins $end_pin]] ref_name]
    }
    with_output_to_variable text {report_checks -path_delay max -to [expr {[string first / $end_pin] < 0 ? [get_ports $end_pin] : [get_pins $end_pin]}] -from [expr {[string first / $start_pin] < 0 ? [get_ports $start_pin] : [get_pins $start_pin]}] -fields {input_pin} -digits 2}
    set in_data 0
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set buffers 0
    set vts [dict create]
    set parsed 0
    foreach line [split $text \n] {
        if {[string match *data\ arrival\ time* $line]} {
            break
        }
        if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> increment time pin cell]} {
            continue
        }
        if {!$in_data} {
            if {$pin eq $start_pin} {
                set in_data 1
                set parsed 1
            }
            continue
        }
        if {$cell eq "in" || $cell eq "out"} {
            continue
        }
        set direction [get_property [get_pins $pin] direction]
        if {$direction eq "input"} {
            set wire_delay [expr {$wire_delay + $increment}]
        } else {
            set cell_delay [expr {$cell_delay + $increment}]
            if {$cell ne $start_cell || [file dirname $pin] ne [file dirname $start_pin]} {
                incr depth
                if {[regexp {^(BUF|INV|HB)} $cell]} {
                    incr buffers
                }
            }
            dict incr vts [vt_of $cell]
        }
    }
    if {!$parsed} {
        error "worst_paths: path $rank to $end_pin: start pin $start_pin not found in report_checks"
    }
    set total [expr {$cell_delay + $wire_delay}]
    if {$total <= 0.0} {
        error "worst_paths: path $rank to $end_pin has no delay"
    }
    set class [path_class $start_pin $end_pin $start_cell $end_cell]
    dict incr class_count $class
    set vt_text [join [lmap {vt count} $vts {format "%s %d" $vt $count}] ", "]
    puts $report [format "%3d %8.1f %6d %9d %6.0f %6.0f %-22s %-24s %s -> %s" $rank $slack $depth $buffers \
        [expr {100.0 * $cell_delay / $total}] [expr {100.0 * $wire_delay / $total}] $vt_text $class $start_pin $end_pin]
}
puts $report ""
puts $report "paths by class"
foreach class [lsort [dict keys $class_count]] {
    puts $report [format "  %-24s %d" $class [dict get $class_count $class]]
}
puts $report [format "design: worst setup slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report
puts "worst_paths: [llength $ends] paths, worst [format %.1f [lindex $ends 0 1]] ps"
