foreach name {TECH_DIR PATHS_DATABASE PATHS_SPEF PATHS_SDC PATHS_REPORT PATHS_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_paths: environment variable $name is not set"
    }
}
foreach name {PATHS_DATABASE PATHS_SPEF PATHS_SDC} {
    if {![file readable $::env($name)]} {
        error "port_paths: no file $::env($name) ($name)"
    }
}
set_thread_count $::env(PATHS_THREADS)
source $::env(TECH_DIR)/tech.tcl

# SLOW CORNER, FUNCTIONAL MODE
set_cmd_units -time ps
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(PATHS_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
source $::env(TECH_DIR)/rc.tcl
read_spef $::env(PATHS_SPEF)

# PORT GROUPS
# For each group, the worst setup path: its slack, the delay inside the block
# (from the port to the register, or from the clock pin to the port) and the
# share of the period that the constraints leave inside
set groups {
    "upd_ inputs"  in  clk_core   {upd_valid upd_data*}
    "upd_ready"    out clk_core   {upd_ready}
    "imp_ready"    in  clk_core   {imp_ready}
    "imp_ outputs" out clk_core   {imp_valid imp_data*}
    "ahb_ inputs"  in  clk_fabric {ahb_*}
    "ahb_ outputs" out clk_fabric {ahb_hrdata* ahb_hreadyout ahb_hresp}
}
set report [open $::env(PATHS_REPORT) w]
puts $report "setup at the slow corner, func mode, [file tail $::env(PATHS_DATABASE)] with [file tail $::env(PATHS_SPEF)],\
    [file tail $::env(PATHS_SDC)]; times in ps"
puts $report "inside: the path's delay within the block, from the port or the launching clock pin;\
    left: the period less the port delay and the setup uncertainty"
puts $report [format "%-14s %5s %9s %9s %9s %9s %6s  %s" group paths slack inside left period depth "worst path"]
foreach {group direction clock patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        error "port_paths: no port matches $patterns"
    }
    if {$direction eq "in"} {
        set ends [find_timing_paths -path_delay max -from $ports -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -path_delay max -to $ports -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    }
    if {[llength $ends] == 0} {
        error "port_paths: no timed path for $group"
    }
    set worst [lindex [lsort -real -index 1 [lmap path_end $ends {list $path_end [$path_end slack]}]] 0 0]
    set path [$worst path]
    set start [[$path start_path] pin]
    set start_name [get_full_name $start]
    set end_name [get_full_name [$path pin]]
    set period [get_property [get_clocks $clock] period]
    set port_delay 0.0
    set clock_arrival 0.0
    with_output_to_variable text {report_checks -path_delay max -from $start -to [$path pin] -fields {input_pin} -digits 2}
    if {$direction eq "in"} {
        if {![regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+input external delay} $text -> port_delay]} {
            error "port_paths: no input external delay in the path from $start_name"
        }
    } else {
        if {![regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+output external delay} $text -> port_delay]} {
            error "port_paths: no output external delay in the path to $end_name"
        }
        set port_delay [expr {-$port_delay}]
    }
    set arrival [expr {1e12 * [$worst data_arrival_time]}]
    set launch [expr {1e12 * [[$path start_path] arrival]}]
    set inside [expr {$arrival - $launch}]
    set depth 0
    set in_data 0
    foreach line [split $text \n] {
        if {[string match *data\ arrival\ time* $line]} {
            break
        }
        if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> increment time pin cell]} {
            continue
        }
        if {$pin eq $start_name} {
            set in_data 1
            continue
        }
        if {$in_data && $cell ni {in out} && [get_property [get_pins $pin] direction] eq "output"} {
            incr depth
        }
    }
    set left [expr {$period - $port_delay - 37.0}]
    puts $report [format "%-14s %5d %9.1f %9.1f %9.1f %9.1f %6d  %s -> %s" $group [llength $ends] [expr {1e12 * [$worst slack]}] \
        $inside $left $period $depth $start_name $end_name]
}
close $report
puts "port_paths: written to $::env(PATHS_REPORT)"
