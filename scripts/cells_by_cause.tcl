foreach name {TECH_DIR CELLS_NETLIST CELLS_LAYOUT_DIR CELLS_LOG_DIR CELLS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "cells_by_cause: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl

# Stages in flow order, with their databases and logs
set stages {
    floorplan    1_floorplan.odb   floorplan.log
    pdn          2_pdn.odb         pdn.log
    scan_swap    3_scan_swap.odb   scan_swap.log
    scan_stitch  4_scan_stitch.odb scan_stitch.log
    place        5_place.odb       place.log
    cts          6_cts.odb         cts.log
    global_route 7_groute.odb      global_route.log
    detail_route 8_route.odb       detail_route.log
    final        9_final.odb       finish.log
}
set stage_names [concat synthesis [lmap {stage database log} $stages {set stage}]]
foreach {stage database log} $stages {
    foreach file [list [file join $::env(CELLS_LAYOUT_DIR) $database] [file join $::env(CELLS_LOG_DIR) $log]] {
        if {![file readable $file]} {
            error "cells_by_cause: no file $file for stage $stage"
        }
    }
}
if {![file readable $::env(CELLS_NETLIST)]} {
    error "cells_by_cause: no netlist $::env(CELLS_NETLIST)"
}

# INSTANCES
# Name (without escapes), master and area of every instance, the netlist
# linked against the kit's LEF, each database read in turn
proc block_instances {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set insts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set insts [string map {\\ ""} [$inst getName]] \
            [list [$master getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] [$master isBlock]]
    }
    return $insts
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(CELLS_NETLIST)
link_design implied_pricer
set cells(synthesis) [block_instances]
foreach {stage database log} $stages {
    ord::clear
    read_db [file join $::env(CELLS_LAYOUT_DIR) $database]
    set cells($stage) [block_instances]
}

# A test case changes the lists here
if {[info exists ::env(CELLS_CASE)] && $::env(CELLS_CASE) ne ""} {
    source $::env(CELLS_CASE)
}
foreach stage $stage_names {
    if {[dict size $cells($stage)] == 0} {
        error "cells_by_cause: the $stage stage has no instances"
    }
}

# CAUSES
# From the names that the flow's commands give; see the legend in the report
set causes {
    taps         "taps and end caps"               "tapcell in floorplan.tcl: TAP_TAPCELL_ROW_*, PHY_EDGE_ROW_*"
    scan         "scan insertion"                  "scan_swap.tcl: *_scan_inverter; scan_stitch.tcl: scan_out_buffer_*"
    spares       "spares and their input ties"     "spare_cells.tcl: spare_*"
    ports        "port buffers"                    "buffer_ports: inputN, outputN; insert_buffer in place.tcl: port_buffer*"
    placement    "timing-driven placement buffers" "global_placement -timing_driven: rebufferN at place (inferred, see the logs)"
    net_limits   "net limits"                      "repair_design with net_limits.tcl: load_slewN, max_lengthN, max_capN, fanoutN, wireN"
    setup        "setup repair"                    "repair_timing: rebufferN after place, remapN, splitN, cloneN, copies NAME_N (copies inferred)"
    ties         "tie cells"                       "repair_design behind tie cells: TIEHI/TIELO named NAME_N"
    clock_tree   "clock tree"                      "clock_tree_synthesis: clkbuf_*, clkinv_*, clkload*"
    clock_steps  "clock steps of cts.tcl"          "doubled buffers *_double, branch repeaters clock_branch*, gate buffers clock_gate_buffer*, SRAM branches sram_clock*"
    hold         "hold repair"                     "repair_timing -hold: holdN"
    fill         "fill"                            "filler_placement in finish.tcl: FILLER*"
}
set cause_keys {}
foreach {key title source} $causes {
    lappend cause_keys $key
    set cause_title($key) $title
    set cause_source($key) $source
}

proc lookup {table key default} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : $default}]
}

proc cause_of {stage name master} {
    if {[regexp {^(FILLER|DECAP)} $master]} {
        return fill
    }
    if {[regexp {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_} $name]} {
        return taps
    }
    if {[string match spare_* $name]} {
        return spares
    }
    if {[string match *_scan_inverter $name] || [regexp {^scan_out_buffer_\d+$} $name]} {
        return scan
    }
    if {[regexp {^(input|output)\d+$} $name] || [regexp {^port_buffer\d*$} $name]} {
        return ports
    }
    if {[string match *_double $name] || [regexp {^(clock_branch|clock_gate_buffer|sram_clock)} $name]} {
        return clock_steps
    }
    if {[regexp {^clk(buf|inv|load)} $name]} {
        return clock_tree
    }
    if {[regexp {^hold\d+$} $name]} {
        return hold
    }
    if {[regexp {^(load_slew|max_length|max_cap|fanout|wire)\d+$} $name]} {
        return net_limits
    }
    if {[regexp {^rebuffer\d+$} $name]} {
        return [expr {$stage eq "place" ? "placement" : "setup"}]
    }
    if {[regexp {^(remap|split|clone)\d+$} $name]} {
        return setup
    }
    if {[regexp {^(.+)_\d+$} $name -> base] && [dict exists $::cells(synthesis) $base]} {
        return [expr {[regexp {^TIE(HI|LO)} $master] ? "ties" : "setup"}]
    }
    return ""
}

proc is_vt_swap {before after} {
    regsub {_ASAP7_75t_[A-Z]+$} $before {} before_cell
    regsub {_ASAP7_75t_[A-Z]+$} $after {} after_cell
    return [expr {$before_cell eq $after_cell}]
}

# Name with its numbers taken out, to list what each stage added by name
proc name_pattern {name} {
    foreach pattern {spare_* *_double *_scan_inverter} {
        if {[string match $pattern $name]} {
            return $pattern
        }
    }
    if {[regexp {^([A-Za-z_]*[A-Za-z])_?\d+$} $name -> prefix]} {
        return ${prefix}N
    }
    foreach prefix {clkbuf_ clkinv_ clkload TAP_TAPCELL_ROW_ PHY_EDGE_ROW_ FILLER_ sram_clock clock_branch clock_gate_buffer} {
        if {[string match $prefix* $name]} {
            return $prefix*
        }
    }
    return "UNIT.NAME_N"
}

# STAGE BY STAGE
# Each instance that a stage adds gets the stage and a cause; each one that
# it removes is counted with its origin, and each master change with its
# area change. The scan swap's flop changes are counted apart.
set origin [dict create]
dict for {name entry} $cells(synthesis) {
    dict set origin $name synthesis
}
foreach name {added added_area added_at added_names added_names_area removed removed_area resized resized_area} {
    set $name [dict create]
}
set unknown {}
set previous synthesis
foreach stage [lrange $stage_names 1 end] {
    set added_cells($stage) {}
    dict for {name entry} $cells($stage) {
        lassign $entry master area block
        if {[dict exists $cells($previous) $name]} {
            set before [lindex [dict get $cells($previous) $name] 0]
            if {$before eq $master} {
                continue
            }
            set change [expr {$area - [lindex [dict get $cells($previous) $name] 1]}]
            if {$stage eq "scan_swap" && [regexp {^DFF} $before] && [regexp {^SDF} $master]} {
                set kind scan_swap
            } elseif {[is_vt_swap $before $master]} {
                set kind vt
            } else {
                set kind drive
            }
            dict incr resized $stage,$kind
            dict set resized_area $stage,$kind [expr {[lookup $resized_area $stage,$kind 0.0] + $change}]
            continue
        }
        set cause [cause_of $stage $name $master]
        if {$cause eq ""} {
            lappend unknown "$name ($master) at $stage"
            continue
        }
        dict set origin $name $cause
        dict set added_at $name $stage
        set pattern $stage,$cause,[name_pattern $name]
        dict incr added_names $pattern
        dict set added_names_area $pattern [expr {[lookup $added_names_area $pattern 0.0] + $area}]
        dict incr added $stage,$cause
        dict set added_area $stage,$cause [expr {[lookup $added_area $stage,$cause 0.0] + $area}]
    }
    dict for {name entry} $cells($previous) {
        if {![dict exists $cells($stage) $name]} {
            set from [dict get $origin $name]
            dict incr removed $stage,$from
            dict set removed_area $stage,$from [expr {[lookup $removed_area $stage,$from 0.0] + [lindex $entry 1]}]
        }
    }
    set previous $stage
}
if {[llength $unknown] > 0} {
    error "cells_by_cause: [llength $unknown] new instances match no cause, such as [lindex $unknown 0]"
}

# Area of the standard cells (macros left out) and of each kind at a stage
proc stage_area {stage} {
    set figures [dict create instances 0 macros 0 taps 0 tap_area 0.0 fill 0 fill_area 0.0 cells 0 cell_area 0.0]
    dict for {name entry} $::cells($stage) {
        lassign $entry master area block
        dict incr figures instances
        if {$block} {
            dict incr figures macros
        } elseif {[regexp {^(FILLER|DECAP)} $master]} {
            dict incr figures fill
            dict set figures fill_area [expr {[dict get $figures fill_area] + $area}]
        } elseif {[regexp {^TAPCELL} $master]} {
            dict incr figures taps
            dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
        } else {
            dict incr figures cells
            dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
        }
    }
    dict set figures area [expr {[dict get $figures cell_area] + [dict get $figures tap_area] + [dict get $figures fill_area]}]
    return $figures
}

# RECONCILIATION
# Each stage's standard-cell area is the last stage's, plus what it added,
# less what it removed, plus the change of the resized cells
set previous synthesis
set figures(synthesis) [stage_area synthesis]
foreach stage [lrange $stage_names 1 end] {
    set figures($stage) [stage_area $stage]
    set sum [dict get $figures($previous) area]
    set count [dict get $figures($previous) instances]
    dict for {key value} $added_area {
        if {[string match $stage,* $key]} {
            set sum [expr {$sum + $value}]
            incr count [dict get $added $key]
        }
    }
    dict for {key value} $removed_area {
        if {[string match $stage,* $key]} {
            set sum [expr {$sum - $value}]
            incr count -[dict get $removed $key]
        }
    }
    dict for {key value} $resized_area {
        if {[string match $stage,* $key]} {
            set sum [expr {$sum + $value}]
        }
    }
    if {abs($sum - [dict get $figures($stage) area]) > 0.01 || $count != [dict get $figures($stage) instances]} {
        error "cells_by_cause: $stage does not add up: [format %.3f $sum] um2 in $count instances counted,\
            [format %.3f [dict get $figures($stage) area]] um2 in [dict get $figures($stage) instances] in the database"
    }
    set previous $stage
}

# LOGS
# What the commands themselves reported, beside the counts by name
proc log_sum {file pattern} {
    set total 0.0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp $pattern $line -> value]} {
            set total [expr {$total + $value}]
        }
    }
    close $channel
    return $total
}
set log_figures {
    "tapcell: taps and end caps"            {TAP-000[45]\] Inserted (\d+)}
    "buffer_ports: port buffers"            {RSZ-002[78]\] Inserted (\d+)}
    "global_placement: timing-driven um2"   {GPL-1013\] Total timing-driven delta area: ([-0-9.]+)}
    "repair_design: buffers"                {RSZ-0038\] Inserted (\d+) buffers}
    "repair_design: tie cells added"        {RSZ-9912\] .*added (\d+)}
    "repair_timing: setup buffers"          {RSZ-0040\] Inserted (\d+) buffers}
    "repair_timing: hold buffers"           {RSZ-0032\] Inserted (\d+) hold buffers}
    "clock_tree_synthesis: clock buffers"   {CTS-0018\]\s+Created (\d+) clock buffers}
    "filler_placement: fill"                {DPL-0001\] Placed (\d+) filler}
}

# ROUTED DESIGN
# The routed database before fill, against the synthesized netlist
set routed $cells(detail_route)
set synthesized_area 0.0
set removed_synthesized 0
set removed_synthesized_area 0.0
set changed_synthesized 0
set changed_synthesized_area 0.0
dict for {name entry} $cells(synthesis) {
    lassign $entry master area block
    if {$block} {
        continue
    }
    set synthesized_area [expr {$synthesized_area + $area}]
    if {![dict exists $routed $name]} {
        incr removed_synthesized
        set removed_synthesized_area [expr {$removed_synthesized_area + $area}]
    } elseif {[lindex [dict get $routed $name] 0] ne $master} {
        incr changed_synthesized
        set changed_synthesized_area [expr {$changed_synthesized_area + [lindex [dict get $routed $name] 1] - $area}]
    }
}
set kept [dict create]
set kept_area [dict create]
dict for {name entry} $routed {
    lassign $entry master area block
    if {$block || [dict get $origin $name] eq "synthesis"} {
        continue
    }
    set key [dict get $added_at $name],[dict get $origin $name]
    dict incr kept $key
    dict set kept_area $key [expr {[lookup $kept_area $key 0.0] + $area}]
}

# REPORT
set report [open $::env(CELLS_REPORT) w]
puts $report "instances and area from synthesis to the final layout; netlist [file tail $::env(CELLS_NETLIST)],\
    databases of $::env(CELLS_LAYOUT_DIR); area is the LEF's width x height in um2, macros left out"

puts $report ""
puts $report "by stage"
puts $report [format "%-13s %9s %7s %7s %9s %9s %7s %10s %9s %10s" stage instances macros taps tap_um2 fill fill_um2 cells cell_um2 all_um2]
foreach stage $stage_names {
    set f $figures($stage)
    puts $report [format "%-13s %9d %7d %7d %9.1f %9d %7s %10d %9.1f %10.1f" $stage [dict get $f instances] [dict get $f macros] \
        [dict get $f taps] [dict get $f tap_area] [dict get $f fill] [format %.1f [dict get $f fill_area]] [dict get $f cells] \
        [dict get $f cell_area] [dict get $f area]]
}

puts $report ""
puts $report "added by stage and cause; kept: still in the routed database (8_route), area at its routed master"
puts $report [format "%-13s %-32s %7s %10s %7s %10s" stage cause added added_um2 kept kept_um2]
foreach stage [lrange $stage_names 1 end] {
    foreach cause $cause_keys {
        set key $stage,$cause
        if {![dict exists $added $key]} {
            continue
        }
        puts $report [format "%-13s %-32s %7d %10.1f %7d %10.1f" $stage $cause_title($cause) [dict get $added $key] \
            [dict get $added_area $key] [lookup $kept $key 0] [lookup $kept_area $key 0.0]]
    }
}

puts $report ""
puts $report "added by stage, cause and name (numbers as N; UNIT.NAME_N: a copy named after a synthesized cell)"
puts $report [format "%-13s %-32s %-26s %7s %10s" stage cause name added added_um2]
foreach stage [lrange $stage_names 1 end] {
    foreach cause $cause_keys {
        foreach key [lsort [dict keys $added_names $stage,$cause,*]] {
            puts $report [format "%-13s %-32s %-26s %7d %10.1f" $stage $cause_title($cause) [lindex [split $key ,] 2] \
                [dict get $added_names $key] [dict get $added_names_area $key]]
        }
    }
}

puts $report ""
puts $report "added by cause, all stages"
puts $report [format "%-32s %7s %10s %7s %10s" cause added added_um2 kept kept_um2]
foreach cause $cause_keys {
    set sums {0 0.0 0 0.0}
    foreach stage [lrange $stage_names 1 end] {
        set key $stage,$cause
        set sums [list [expr {[lindex $sums 0] + [lookup $added $key 0]}] [expr {[lindex $sums 1] + [lookup $added_area $key 0.0]}] \
            [expr {[lindex $sums 2] + [lookup $kept $key 0]}] [expr {[lindex $sums 3] + [lookup $kept_area $key 0.0]}]]
    }
    if {[lindex $sums 0] > 0} {
        puts $report [format "%-32s %7d %10.1f %7d %10.1f" $cause_title($cause) {*}$sums]
    }
}

puts $report ""
puts $report "removed by stage, by origin"
puts $report [format "%-13s %-32s %7s %10s" stage origin removed removed_um2]
foreach stage [lrange $stage_names 1 end] {
    foreach from [concat synthesis $cause_keys] {
        set key $stage,$from
        if {[dict exists $removed $key]} {
            set title [expr {$from eq "synthesis" ? "synthesized cells" : $cause_title($from)}]
            puts $report [format "%-13s %-32s %7d %10.1f" $stage $title [dict get $removed $key] [dict get $removed_area $key]]
        }
    }
}

puts $report ""
puts $report "master changes by stage: vt (threshold only), drive (size or function), scan_swap (plain flop to scan flop)"
puts $report [format "%-13s %-10s %7s %10s" stage change cells change_um2]
foreach stage [lrange $stage_names 1 end] {
    foreach kind {scan_swap vt drive} {
        set key $stage,$kind
        if {[dict exists $resized $key]} {
            puts $report [format "%-13s %-10s %7d %+10.1f" $stage $kind [dict get $resized $key] [dict get $resized_area $key]]
        }
    }
}

puts $report ""
puts $report "synthesis to routed (8_route), standard cells and taps"
set added_total 0.0
dict for {key value} $kept_area {
    set added_total [expr {$added_total + $value}]
}
set routed_area [expr {[dict get $figures(detail_route) cell_area] + [dict get $figures(detail_route) tap_area]}]
puts $report [format "  synthesized area                          %10.1f um2" $synthesized_area]
puts $report [format "  synthesized cells removed         %7d %+10.1f um2" $removed_synthesized -$removed_synthesized_area]
puts $report [format "  synthesized cells of a new master %7d %+10.1f um2" $changed_synthesized $changed_synthesized_area]
puts $report [format "  cells added after synthesis       %7d %+10.1f um2" [tcl::mathop::+ 0 {*}[dict values $kept]] $added_total]
puts $report [format "  routed area                               %10.1f um2 (%+.1f%%)" $routed_area \
    [expr {100.0 * ($routed_area - $synthesized_area) / $synthesized_area}]]
set balance [expr {$synthesized_area - $removed_synthesized_area + $changed_synthesized_area + $added_total}]
if {abs($balance - $routed_area) > 0.01} {
    close $report
    error "cells_by_cause: the routed area [format %.3f $routed_area] um2 is not the sum of its parts [format %.3f $balance] um2"
}

puts $report ""
puts $report "what the commands logged (summed over the stage's log), beside the counts by name above"
puts $report [format "%-13s %-38s %10s" stage figure value]
foreach {stage database log} $stages {
    foreach {figure pattern} $log_figures {
        set value [log_sum [file join $::env(CELLS_LOG_DIR) $log] $pattern]
        if {$value != 0} {
            puts $report [format "%-13s %-38s %10s" $stage $figure [expr {[string match *um2 $figure] ? [format %.1f $value] : int($value)}]]
        }
    }
}

# The placement stage's rebuffer cells come from timing-driven placement
# only where neither repair there logged them: repair_design's buffers are
# the load_slew and max_length cells, and setup repair logged none
set place_log [file join $::env(CELLS_LOG_DIR) [lindex $stages [expr {[lsearch -exact $stages place] + 2}]]]
set design_buffers [expr {int([log_sum $place_log [dict get $log_figures "repair_design: buffers"]])}]
set setup_buffers [expr {int([log_sum $place_log [dict get $log_figures "repair_timing: setup buffers"]])}]
set limit_names [lookup $added place,net_limits 0]
puts $report ""
if {$design_buffers == $limit_names && $setup_buffers == 0} {
    puts $report "place: the [lookup $added place,placement 0] rebufferN cells are counted as timing-driven placement buffers,\
        since repair_design logged $design_buffers buffers, the $limit_names load_slewN and max_lengthN cells, and setup repair none"
} else {
    puts $report "place: the [lookup $added place,placement 0] rebufferN cells are counted as timing-driven placement buffers,\
        but the logs do not bear it out: repair_design logged $design_buffers buffers against $limit_names load_slewN and\
        max_lengthN cells, and setup repair $setup_buffers buffers"
}

puts $report ""
puts $report "causes: the names that each one covers, from the flow's scripts"
foreach cause $cause_keys {
    puts $report [format "  %-32s %s" $cause_title($cause) $cause_source($cause)]
}
close $report

puts [format "cells_by_cause: %.1f um2 synthesized, %.1f um2 routed, %d cells added after synthesis still in the routed design" \
    $synthesized_area $routed_area [tcl::mathop::+ 0 {*}[dict values $kept]]]
