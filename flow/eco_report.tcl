lassign $argv start_def eco_def edit_record reports logs output

# ECO REPORT
# The release's final DEF against the ECO's: cells added, removed, resized
# and moved, fill, nets rerouted; then the edit record, the extracted timing
# at both corners, the router's checks and the run time of each stage. Read
# in tclsh, one DEF after the other.

source [file join [file dirname [info script]] def_contents.tcl]
lassign [read_def $start_def] start_components start_nets
lassign [read_def $eco_def] eco_components eco_nets

# CELLS
# Fill is counted apart: the ECO takes it out and fills again
proc is_fill {master} {
    return [string match FILLER* $master]
}
set counts [dict create added 0 removed 0 resized 0 moved 0 fill_start 0 fill_eco 0]
set moved_names {}
set resized_names {}
dict for {name entry} $start_components {
    set master [lindex $entry 0]
    if {[is_fill $master]} {
        dict incr counts fill_start
        continue
    }
    if {![dict exists $eco_components $name]} {
        dict incr counts removed
        continue
    }
    set other [dict get $eco_components $name]
    if {[lindex $other 0] ne $master} {
        dict incr counts resized
        lappend resized_names $name
    }
    if {[lrange $other 1 3] ne [lrange $entry 1 3]} {
        dict incr counts moved
        lappend moved_names $name
    }
}
dict for {name entry} $eco_components {
    if {[is_fill [lindex $entry 0]]} {
        dict incr counts fill_eco
    } elseif {![dict exists $start_components $name]} {
        dict incr counts added
    }
}

# NETS
set rerouted 0
set new_nets 0
set gone_nets 0
dict for {name routing} $eco_nets {
    if {![dict exists $start_nets $name]} {
        incr new_nets
    } elseif {[dict get $start_nets $name] ne $routing} {
        incr rerouted
    }
}
dict for {name routing} $start_nets {
    if {![dict exists $eco_nets $name]} {
        incr gone_nets
    }
}

# RECORDS
proc read_lines {path} {
    if {![file exists $path]} {
        error "eco_report: no $path"
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return $lines
}
set edit [dict create]
foreach line [read_lines $edit_record] {
    if {[llength $line] >= 2 && [lindex $line 0] ni {endpoint clock chain removed added touched}} {
        dict set edit [lindex $line 0] [lrange $line 1 end]
    }
}
foreach key {new_registers cone_cells tie_cells repair_cells removed_cells wires_destroyed touched_nets patch_paths} {
    if {![dict exists $edit $key]} {
        error "eco_report: $edit_record has no $key"
    }
}
set timing [read_lines $reports/eco_route_timing.txt]
if {[llength $timing] != 4} {
    error "eco_report: $reports/eco_route_timing.txt has [llength $timing] lines, not 4"
}
# The checker's report is empty when it finds nothing; its lines are counted
proc violations {path} {
    if {![file exists $path]} {
        error "eco_report: no $path"
    }
    set file [open $path]
    set count [regexp -all -line {^.*\S.*$} [read $file]]
    close $file
    return $count
}
set route_check [violations $reports/eco_route_check.rpt]
set final_check [violations $reports/eco_final_route_check.rpt]

# REPORT
set out [open $output w]
puts $out "ECO of the release: [file tail $start_def] against [file tail $eco_def]"
puts $out ""
puts $out "cells"
puts $out [format "  %-36s %d" cells_added [dict get $counts added]]
puts $out [format "  %-36s %s" "  new registers" [lindex [dict get $edit new_registers] 0]]
puts $out [format "  %-36s %s" "  cone cells" [lindex [dict get $edit cone_cells] 0]]
puts $out [format "  %-36s %s" "  tie cells" [lindex [dict get $edit tie_cells] 0]]
puts $out [format "  %-36s %s" "  repair cells" [lindex [dict get $edit repair_cells] 0]]
puts $out [format "  %-36s %d" cells_removed [dict get $counts removed]]
puts $out [format "  %-36s %d %s" cells_resized [dict get $counts resized] [lrange $resized_names 0 4]]
puts $out [format "  %-36s %d %s" cells_moved [dict get $counts moved] [lrange $moved_names 0 4]]
puts $out [format "  %-36s %d -> %d" fill_cells [dict get $counts fill_start] [dict get $counts fill_eco]]
puts $out ""
puts $out "nets"
puts $out [format "  %-36s %d" nets_rerouted $rerouted]
puts $out [format "  %-36s %d" nets_new $new_nets]
puts $out [format "  %-36s %d" nets_gone $gone_nets]
puts $out [format "  %-36s %s" "touched by the edit" [lindex [dict get $edit touched_nets] 0]]
puts $out [format "  %-36s %s" "wires destroyed before the route" [lindex [dict get $edit wires_destroyed] 0]]
puts $out ""
puts $out "timing, extracted (view corner: worst and total negative slack in ps, failing endpoints)"
foreach line $timing {
    puts $out "  $line"
}
puts $out "  patch paths on global routes: [dict get $edit patch_paths]"
puts $out ""
puts $out "checks"
puts $out [format "  %-36s %d" "router check after route, lines" $route_check]
puts $out [format "  %-36s %d" "router check after fill, lines" $final_check]
puts $out ""
puts $out "run time, seconds"
foreach path [lsort [glob -nocomplain $logs/*.seconds]] {
    puts $out "  [lindex [read_lines $path] 0]"
}
close $out

set file [open $output]
puts -nonewline [read $file]
close $file
if {$route_check > 0 || $final_check > 0} {
    error "eco_report: the router's checker finds violations"
}
foreach line $timing {
    foreach {key value} [lrange $line 2 end] {
        if {[string match *_wns $key] && $value < 0} {
            error "eco_report: [lrange $line 0 1] $key is $value ps"
        }
    }
}

