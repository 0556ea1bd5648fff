foreach name {TECH_DIR SLACK_DATABASE SLACK_SPEF SLACK_SDC SLACK_REPORT SLACK_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "slack_by_unit: environment variable $name is not set"
    }
}
foreach name {SLACK_DATABASE SLACK_SPEF SLACK_SDC} {
    if {![file readable $::env($name)]} {
        error "slack_by_unit: no file $::env($name) ($name)"
    }
}
set_thread_count $::env(SLACK_THREADS)
source $::env(TECH_DIR)/tech.tcl

# SLOW CORNER, FUNCTIONAL MODE
# The slow libraries alone, one corner in the session, as rc_correlation.tcl
# reads the routed design. The func SDC brings its derates and holds scan_en
# at 0; the parasitics are the detailed-route stage's extraction.
set_cmd_units -time ps
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(SLACK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
source $::env(TECH_DIR)/rc.tcl
read_spef $::env(SLACK_SPEF)

# PARASITICS
# A driver without parasitics is allowed only on a net that has no load (an
# unused full-adder output, say), which routing leaves without wires
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "slack_by_unit: report_parasitic_annotation printed no counts"
}
set loaded_unannotated {}
foreach line [split $annotation \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $pin_name]
    }
    if {[llength $pin] == 0} {
        error "slack_by_unit: unparsed line of report_parasitic_annotation: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded_unannotated $pin_name
    }
}
if {[llength $loaded_unannotated] > 0 || $partial > 0} {
    error "slack_by_unit: [llength $loaded_unannotated] loaded nets without parasitics and $partial partly annotated\
        in [file tail $::env(SLACK_SPEF)], such as [lindex $loaded_unannotated 0]"
}

# ENDPOINTS
# Unit: first part of the instance name; top-level cells are "top" and
# ports "ports". Kind: the check that ends the path.
proc endpoint_kind {pin} {
    if {[get_property $pin is_port]} {
        return "output port"
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set lib_pin [get_property $pin lib_pin_name]
    if {$cell eq "fakeram7_128x64"} {
        return "SRAM input"
    }
    if {[string match ICG* $cell]} {
        return "clock gate enable"
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
        switch -glob -- $lib_pin {
            SI { return "scan input SI" }
            SE { return "scan enable SE" }
            D { return "register D" }
            default { return "register $lib_pin" }
        }
    }
    if {[get_property $pin direction] eq "output"} {
        return "output pin without load"
    }
    return "other pin"
}

# Counts in an array by "key,column"; over_N counts slack above N ps
set columns {endpoints over_400 over_300 over_200 over_100 over_50 over_20 0_to_20 under_0}
proc count_slack {table key slack} {
    upvar $table counts
    if {![info exists counts($key,endpoints)]} {
        foreach column $::columns {
            set counts($key,$column) 0
        }
        set counts($key,worst) $slack
    }
    incr counts($key,endpoints)
    foreach {column low} {over_400 400.0 over_300 300.0 over_200 200.0 over_100 100.0 over_50 50.0 over_20 20.0} {
        if {$slack > $low} {
            incr counts($key,$column)
        }
    }
    if {$slack >= 0.0 && $slack <= 20.0} {
        incr counts($key,0_to_20)
    }
    if {$slack < 0.0} {
        incr counts($key,under_0)
    }
    set counts($key,worst) [expr {min($counts($key,worst), $slack)}]
}

set endpoints [sta::endpoints]
set untimed 0
set untimed_kinds {}
foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    set kind [endpoint_kind $pin]
    if {$slack eq "INF" || abs($slack) > 1e20} {
        incr untimed
        dict incr untimed_kinds $kind
        continue
    }
    if {[get_property $pin is_port]} {
        set unit ports
    } else {
        set name [get_full_name [get_cells -of_objects $pin]]
        set unit [expr {[string first . $name] < 0 ? "top" : [lindex [split $name .] 0]}]
    }
    count_slack by_unit $unit $slack
    count_slack by_unit all $slack
    if {$kind ne "scan input SI"} {
        count_slack by_unit_data $unit $slack
        count_slack by_unit_data all $slack
    }
    count_slack by_kind $kind $slack
    count_slack by_kind all $slack
}
if {![info exists by_unit(all,endpoints)]} {
    error "slack_by_unit: none of [llength $endpoints] endpoints is timed"
}

# REPORT
proc table {report title table} {
    upvar $table counts
    puts $report ""
    puts $report $title
    puts $report [format "%-24s %9s %9s %9s %9s %9s %9s %9s %9s %9s %10s" group {*}$::columns worst_ps]
    set keys {}
    foreach name [array names counts *,endpoints] {
        set key [string range $name 0 end-10]
        if {$key ne "all"} {
            lappend keys $key
        }
    }
    foreach key [concat [lsort -dictionary $keys] all] {
        puts $report [format "%-24s %9d %9d %9d %9d %9d %9d %9d %9d %9d %10.1f" $key \
            {*}[lmap column $::columns {set counts($key,$column)}] $counts($key,worst)]
    }
}
set design_worst [sta::worst_slack -max]
set report [open $::env(SLACK_REPORT) w]
puts $report "setup slack at the slow corner, func mode, [file tail $::env(SLACK_DATABASE)] with [file tail $::env(SLACK_SPEF)],\
    [file tail $::env(SLACK_SDC)] with its derates; the worst slack of each endpoint, in ps"
puts $report "endpoints [llength $endpoints], timed $by_unit(all,endpoints), untimed $untimed\
    ([join [lmap {kind count} $untimed_kinds {format "%s %d" $kind $count}] {, }]);\
    drivers without parasitics $unannotated, none with a load"
puts $report [format "worst slack %.1f ps; sta::worst_slack %.1f ps" $by_unit(all,worst) $design_worst]
table $report "all timed endpoints, by unit (top: cells at top level)" by_unit
table $report "without the scan inputs (SI), which func mode times along the chains" by_unit_data
table $report "all timed endpoints, by kind" by_kind
close $report

if {abs($by_unit(all,worst) - $design_worst) > 0.05} {
    error "slack_by_unit: the endpoints' worst slack $by_unit(all,worst) ps is not the design's $design_worst ps"
}
puts [format "slack_by_unit: %d timed endpoints, %d under 0 ps, %d over 100 ps, worst %.1f ps" \
    $by_unit(all,endpoints) $by_unit(all,under_0) $by_unit(all,over_100) $by_unit(all,worst)]
