foreach name {TECH_DIR RC_DATABASE RC_SPEF RC_SDC RC_REPORT RC_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "rc_correlation: environment variable $name is not set"
    }
}
set limit_pct 5.0
set path_count 200
set_thread_count $::env(RC_THREADS)
source $::env(TECH_DIR)/tech.tcl

# SLOW CORNER, FUNCTIONAL MODE
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(RC_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
source $::env(TECH_DIR)/rc.tcl

# A test case changes the set-up's RC here
if {[info exists ::env(RC_ADJUST)] && $::env(RC_ADJUST) ne ""} {
    source $::env(RC_ADJUST)
}

set block [ord::get_db_block]
set signal_nets {}
set clock_nets {}
foreach net [$block getNets] {
    switch [$net getSigType] {
        SIGNAL { lappend signal_nets [$net getName] }
        CLOCK { lappend clock_nets [$net getName] }
    }
}

# Wire capacitance in fF summed over nets; pin loads are the same on both sides and are left out
proc wire_capacitance {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [get_property [get_nets $name] wire_capacitance]}]
    }
    return $total
}

proc percent {estimate reference} {
    return [expr {100.0 * ($estimate - $reference) / $reference}]
}

# Data path delay of a path end, from its start point's clock pin or input port
proc data_delay {path_end} {
    set path [$path_end path]
    return [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
}

# GLOBAL ROUTE ESTIMATE
# From the global route's guides kept in the database
estimate_parasitics -global_routing
set estimate_capacitance(signal) [wire_capacitance $signal_nets]
set estimate_capacitance(clock) [wire_capacitance $clock_nets]

# EXTRACTION
# The OpenRCX SPEF of the routed design replaces the estimate on every net it holds
read_spef $::env(RC_SPEF)
set reference_capacitance(signal) [wire_capacitance $signal_nets]
set reference_capacitance(clock) [wire_capacitance $clock_nets]

# WORST SETUP PATHS
# Taken on the extracted design, then timed again on the same pins with the estimate
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends] 0 [expr {$path_count - 1}]]
set paths {}
foreach path_end $ends {
    # The path's pin list begins at the clock source; the data path begins at the start point
    set pins [lreverse [[$path_end path] pins]]
    set pins [lrange $pins [lsearch -exact $pins [[[$path_end path] start_path] pin]] end]
    lappend paths [dict create pins $pins endpoint [get_full_name [lindex $pins end]] \
        reference [data_delay $path_end] reference_slack [$path_end slack]]
}

estimate_parasitics -global_routing
set rows {}
foreach path $paths {
    set pins [dict get $path pins]
    set through {}
    foreach pin [lrange $pins 1 end-1] {
        lappend through -through $pin
    }
    set again [find_timing_paths -path_delay max -from [lindex $pins 0] {*}$through -to [lindex $pins end]]
    if {[llength $again] != 1} {
        error "rc_correlation: path to [dict get $path endpoint] not found with the estimate"
    }
    set again [lindex $again 0]
    set delay [data_delay $again]
    lappend rows [list [dict get $path endpoint] [dict get $path reference] $delay \
        [percent $delay [dict get $path reference]] [dict get $path reference_slack] [$again slack]]
}

# REPORT
# One line a judged figure, "pass NAME:" or "FAIL NAME:"
set report [open $::env(RC_REPORT) w]
proc say {line} {
    puts $line
    puts $::report $line
}
set failed 0
proc judge {name value text} {
    if {abs($value) > $::limit_pct} {
        incr ::failed
        say "FAIL $name: $text"
    } else {
        say "pass $name: $text"
    }
}

say "RC correlation: global-route estimate against OpenRCX at the slow corner, limit $limit_pct %"
say "database [file tail $::env(RC_DATABASE)], extraction [file tail $::env(RC_SPEF)]"
if {[info exists ::env(RC_ADJUST)] && $::env(RC_ADJUST) ne ""} {
    say "set-up RC changed by [file tail $::env(RC_ADJUST)]"
}
say ""

set capacitance_pct [percent $estimate_capacitance(signal) $reference_capacitance(signal)]
judge capacitance $capacitance_pct [format "%+.2f %% wire capacitance over %d signal nets (estimate %.1f fF, OpenRCX %.1f fF)" \
    $capacitance_pct [llength $signal_nets] $estimate_capacitance(signal) $reference_capacitance(signal)]

set count [llength $rows]
if {$count < $path_count} {
    incr failed
    say "FAIL paths: $count setup paths found, $path_count wanted"
}
set sum 0.0
set absolute_sum 0.0
set worst 0.0
set over 0
foreach row $rows {
    set difference [lindex $row 3]
    set sum [expr {$sum + $difference}]
    set absolute_sum [expr {$absolute_sum + abs($difference)}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_endpoint [lindex $row 0]
    }
    if {abs($difference) > $limit_pct} {
        incr over
    }
}
set mean [expr {$sum / $count}]
judge delay_mean $mean [format "%+.2f %% mean data path delay over the %d worst setup paths (mean absolute %.2f %%)" \
    $mean $count [expr {$absolute_sum / $count}]]
judge delay_worst $worst [format "%+.2f %% at %s; %d of %d paths over %.0f %%" $worst $worst_endpoint $over $count $limit_pct]

# Clock nets are shown, not judged: their delay enters the paths' slack only
say ""
say [format "clock nets: %+.2f %% wire capacitance over %d nets (estimate %.1f fF, OpenRCX %.1f fF)" \
    [percent $estimate_capacitance(clock) $reference_capacitance(clock)] [llength $clock_nets] \
    $estimate_capacitance(clock) $reference_capacitance(clock)]
set slack_shift 0.0
foreach row $rows {
    set slack_shift [expr {$slack_shift + [lindex $row 5] - [lindex $row 4]}]
}
say [format "slack: %+.1f ps mean change from OpenRCX to the estimate over the same paths" [expr {1e12 * $slack_shift / $count}]]

say ""
say "largest differences (data path delay from the launch clock pin or input port)"
say [format "  %-58s %9s %9s %8s %10s %10s" endpoint "RCX ps" "GR ps" "diff %" "RCX slack" "GR slack"]
set by_size [lsort -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3])}
}}} $rows]
foreach row [lrange $by_size 0 9] {
    lassign $row endpoint reference delay difference reference_slack slack
    say [format "  %-58s %9.1f %9.1f %+8.2f %10.1f %10.1f" $endpoint [expr {$reference * 1e12}] [expr {$delay * 1e12}] \
        $difference [expr {$reference_slack * 1e12}] [expr {$slack * 1e12}]]
}
say ""
close $report
if {$failed} {
    puts "rc_correlation: FAIL ($failed figures over $limit_pct %)"
    exit 1
}
puts "rc_correlation: pass"
