lassign $argv start_def eco_def work reports logs output

# METAL ECO REPORT
# Release 2.0's final DEF against the ECO's: every cell, fill included, must
# stand as it was, and only the nets that the edit changed may have new
# wires. Then the spares used and left, the extracted timing, the checker
# and the stage times. The target fails on any of these.
source [file join [file dirname [info script]] def_contents.tcl]
lassign [read_def $start_def] start_components start_nets
lassign [read_def $eco_def] eco_components eco_nets
set failures {}

# CELLS
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name entry} $start_components {
    if {![dict exists $eco_components $name]} {
        dict incr counts removed
        continue
    }
    set other [dict get $eco_components $name]
    if {[lindex $other 0] ne [lindex $entry 0]} {
        dict incr counts resized
    }
    if {[lrange $other 1 end] ne [lrange $entry 1 end]} {
        dict incr counts moved
    }
}
dict for {name entry} $eco_components {
    if {![dict exists $start_components $name]} {
        dict incr counts added
    }
}
dict for {kind count} $counts {
    if {$count > 0} {
        lappend failures "$count cells $kind"
    }
}

# NETS
proc read_lines {path} {
    if {![file exists $path]} {
        error "eco_spare_report: no $path"
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return $lines
}
set changed [dict create]
foreach line [read_lines $work/changed_nets.txt] {
    dict set changed [lindex $line 0] 1
}
set rerouted {}
set new_nets {}
dict for {name routing} $eco_nets {
    set plain [string map {\\ ""} $name]
    if {![dict exists $start_nets $name]} {
        lappend new_nets $plain
    } elseif {[dict get $start_nets $name] ne $routing} {
        lappend rerouted $plain
    }
}
set gone_nets [llength [lmap name [dict keys $start_nets] { if {[dict exists $eco_nets $name]} continue; set name }]]
set others [lmap name [concat $rerouted $new_nets] { if {[dict exists $changed $name]} continue; set name }]
if {[llength $others] > 0} {
    lappend failures "[llength $others] nets outside the edit have new wires: [lrange $others 0 9]"
}
if {$gone_nets > 0} {
    lappend failures "$gone_nets nets of release 2.0 are gone"
}

# SPARES
set used [dict create]
foreach line [read_lines $work/spares_used.txt] {
    lassign $line spare master group cell distance
    dict lappend used $master "$spare ($cell, group $group, $distance um)"
}
set spares [dict create]
dict for {name entry} $eco_components {
    if {[string match spare_* $name] && ![string match spare_*_input_tie_* $name]} {
        dict incr spares [lindex $entry 0]
    }
}

# TIMING AND CHECKER
set timing [read_lines $reports/timing_eco_final.txt]
if {![regexp {func: wns (-?[0-9.]+) tns (-?[0-9.]+) hold (-?[0-9.]+)} [lindex $timing 0] -> wns tns hold]} {
    error "eco_spare_report: unread timing line in $reports/timing_eco_final.txt"
}
if {$wns < 0 || $hold < 0} {
    lappend failures "negative slack: setup $wns ps, hold $hold ps"
}
foreach check {eco_final_check.rpt} {
    if {![file exists $reports/$check]} {
        error "eco_spare_report: no $reports/$check"
    }
    set file [open $reports/$check]
    set markers [regexp -all -line {^.*\S.*$} [read $file]]
    close $file
    if {$markers > 0} {
        lappend failures "$markers lines of router violations in $check"
    }
}
set seconds {}
foreach stage {edit route splice finish gds} {
    lappend seconds "$stage [lindex [read_lines $logs/$stage.seconds] 0 1] s"
}

# REPORT
set report [open $output w]
puts $report "cells: added [dict get $counts added], removed [dict get $counts removed],\
resized [dict get $counts resized], moved [dict get $counts moved], of [dict size $start_components] in release 2.0"
puts $report "nets: [llength $rerouted] rerouted, [llength $new_nets] new, of [dict size $changed] changed by the edit;\
[llength $others] others with new wires"
puts $report "rerouted: [lsort $rerouted]"
puts $report "new: [lsort $new_nets]"
dict for {master list} $used {
    puts $report "used $master [llength $list]: [join $list {; }]"
}
dict for {master count} $spares {
    set taken [expr {[dict exists $used $master] ? [llength [dict get $used $master]] : 0}]
    puts $report "spares $master [expr {$count - $taken}] free of $count"
}
puts $report "timing (flow, extracted, slow setup and fast hold): [lindex $timing 0]"
puts $report "stages: [join $seconds {, }]"
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts $report "FAIL eco_spare_report: $failure"
    }
} else {
    puts $report "PASS eco_spare_report: no cell changed, only the edit's nets rerouted, no negative slack"
}
close $report
set file [open $output]
puts -nonewline [read $file]
close $file
exit [expr {[llength $failures] > 0}]
