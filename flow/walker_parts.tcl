lassign $argv tech netlist report
if {$report eq ""} {
    puts stderr "usage: tclsh flow/walker_parts.tcl TECH_DIR NETLIST REPORT"
    exit 2
}
source $tech/tech.tcl

proc read_text {name} {
    set file [open $name rb]
    set data [read $file]
    close $file
    if {[string match *.gz $name]} { set data [zlib gunzip $data] }
    return $data
}

# REGISTER GROUPS OF rtl/walker.v
# The first pattern that matches a register's name inside the walker gives its group
set groups {
    {read ports}        {^port_(request|upper|row|level)$}
    {group minimum}     {^(group_minimum|slot_lowest)$}
    {partial sum}       {^bank_partial$}
    {bank flags}        {^bank_(ready|empty|exhaust)$}
    {step minimum}      {^(step_match|group_step_minimum)$}
    {step control}      {^(phase|walk_active|walk_stall|loading|loaded|missing|sample_valid|final_pending|step_index|go_index|step_go|empty_go|stop_after_finish)$}
    {credits}           {^credit$}
    {walk definition}   {^(strategy|enable|leg_count|tick_log2|first_bank|first_row)$}
    {record pipeline}   {^((meta|last|delay|out)_[a-z_]+|rec_valid)$}
    {output record}     {^rec_data$}
}
set group_names {}
foreach {group pattern} $groups { lappend group_names $group }

# CELLS OF THE SLOW LIBRARIES
# Output pins, area and whether the cell holds state
set area [dict create]
set outputs [dict create]
set state [dict create]
foreach library $slow_libs {
    set cell ""
    set pin ""
    foreach line [split [read_text $library] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            set pin ""
            if {[dict exists $area $cell]} { set cell "" }
            continue
        }
        if {$cell eq ""} continue
        if {[regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value] && $pin eq ""} {
            dict set area $cell $value
        } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
        } elseif {[regexp {^\s*direction\s*:\s*output} $line] && $pin ne ""} {
            dict lappend outputs $cell $pin
        } elseif {[regexp {^\s*(ff|latch|clock_gating_integrated_cell|memory)\s*[\(:]} $line]} {
            dict set state $cell 1
        }
    }
}
dict for {cell value} $area {
    if {[string match fakeram* $cell]} { dict set state $cell 1 }
}

# NETLIST
# Each instance keeps its cell, the nets on its inputs and the nets that it drives
set text [read_text $netlist]
set ports {}
foreach {all width name} [regexp -all -inline -line {^\s*output\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z0-9_]+)\s*;} $text] {
    if {[regexp {\[([0-9]+):([0-9]+)\]} $width -> high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$name\[$bit\]" }
    } else {
        lappend ports $name
    }
}
proc net_list {connection} {
    set connection [string trim $connection]
    if {[string index $connection 0] eq "\{"} {
        set connection [string range $connection 1 end-1]
    }
    set nets {}
    foreach net [split $connection ,] {
        set net [string trim $net]
        if {$net eq "" || [regexp {^[0-9]+'} $net]} continue
        lappend nets [string trimleft $net \\]
    }
    return $nets
}
set instances [dict create]
set driver [dict create]
set unknown {}
set name ""
foreach line [split $text \n] {
    if {$name eq ""} {
        if {![regexp {^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
        if {$cell in {module}} { set name ""; continue }
        if {![dict exists $area $cell]} { lappend unknown $cell; set name ""; continue }
        set cell_outputs [expr {[dict exists $outputs $cell] ? [dict get $outputs $cell] : {}}]
        set inputs {}
        continue
    }
    if {[regexp {^\s*\);} $line]} {
        dict set instances $name [list $cell $inputs]
        set name ""
        continue
    }
    if {![regexp {^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$} $line -> pin connection]} {
        puts stderr "walker_parts: unread line in $name: $line"
        exit 1
    }
    set nets [net_list $connection]
    if {$pin in $cell_outputs} {
        foreach net $nets { dict set driver $net $name }
    } elseif {![dict exists $state $cell] || $pin ni {CLK clk}} {
        lappend inputs {*}$nets
    }
}
unset text
if {![dict size $instances]} {
    puts stderr "walker_parts: no cell instance read from $netlist"
    exit 1
}
if {[llength $unknown]} {
    puts stderr "walker_parts: cells without an area in the slow libraries: [lsort -unique $unknown]"
    exit 1
}

# SINKS
# A sink is a register, clock gate, SRAM or output port. Sinks inside a walker's control go by the
# walker and the groups above; those outside it go by unit.
proc walker_of {name} {
    if {[regexp {^(u_walker_(?:bid|offer))\.(.*)$} $name -> walker rest]} {
        if {[regexp {^(g_slot\[[0-9]+\]|u_price)\.} $rest]} { return "" }
        return [list $walker $rest]
    }
    return ""
}
proc sink_group {name} {
    global groups
    set inside [walker_of $name]
    if {$inside eq ""} {
        if {[regexp {^u_walker_(?:bid|offer)\.g_slot\[} $name]} { return "leg slots" }
        if {[regexp {^u_walker_(?:bid|offer)\.u_price\.} $name]} { return "price stage" }
        if {[regexp {^g_bank\[} $name]} { return "banks" }
        if {[regexp {^([A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
        return top
    }
    set register [lindex $inside 1]
    regsub {\$.*$} $register {} register
    regsub {\[[0-9]+\]$} $register {} register
    foreach {group pattern} $groups {
        if {[regexp $pattern $register]} { return "[lindex $inside 0] $group" }
    }
    puts stderr "walker_parts: register $name is in no group of the walker"
    exit 1
}

# CONES
# Walk back from every sink through the cells that hold no state, and give each cell the sinks'
# groups that it reaches
set reach [dict create]
proc walk_back {nets group} {
    global driver instances state reach
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {![dict exists $driver $net]} continue
            set name [dict get $driver $net]
            lassign [dict get $instances $name] cell inputs
            if {[dict exists $state $cell]} continue
            if {[dict exists $reach $name $group]} continue
            dict set reach $name $group 1
            lappend next {*}$inputs
        }
        set nets $next
    }
}
dict for {name entry} $instances {
    lassign $entry cell inputs
    if {![dict exists $state $cell]} continue
    walk_back $inputs [sink_group $name]
}
walk_back $ports ports

# REPORT
# A walker's own groups go by their names, any other by "to" and its name
proc label {walker group} {
    if {[string first "$walker " $group] == 0} { return [string range $group [string length "$walker "] end] }
    return "to $group"
}
set rows [dict create]
set shared [dict create]
set members [dict create]
set unreached 0
dict for {name entry} $instances {
    set inside [walker_of $name]
    if {$inside eq ""} continue
    set walker [lindex $inside 0]
    lassign $entry cell inputs
    set cell_area [dict get $area $cell]
    if {[dict exists $state $cell]} {
        set key "$walker [label $walker [sink_group $name]]"
        set column registers
    } elseif {![dict exists $reach $name]} {
        incr unreached
        set key "$walker none"
        set column logic
    } else {
        set reached [lsort [lmap group [dict keys [dict get $reach $name]] { label $walker $group }]]
        if {[llength $reached] == 1} {
            set key "$walker [lindex $reached 0]"
        } else {
            set key "$walker shared"
            dict incr shared "$walker [join $reached { + }]"
            dict lappend members "$walker [join $reached { + }]" $name
        }
        set column logic
    }
    dict incr rows "$key $column"
    dict set rows "$key area" [expr {([dict exists $rows "$key area"] ? [dict get $rows "$key area"] : 0) + $cell_area}]
}
proc value {key} {
    global rows
    return [expr {[dict exists $rows $key] ? [dict get $rows $key] : 0}]
}

set lines {}
lappend lines "Cells of each walker's control (outside its leg slots and price stage), by the register group"
lappend lines "that their cone feeds. A cell whose cone reaches several groups is counted once, as shared."
set external {}
foreach key [dict keys $rows] {
    set group [join [lrange [split $key] 1 end-1]]
    if {$group ni $group_names && $group ni {shared none} && $group ni $external} { lappend external $group }
}
foreach walker {u_walker_bid u_walker_offer} {
    lappend lines ""
    lappend lines [format "%-30s %9s %8s %8s %10s" $walker registers logic cells area_um2]
    set total [dict create registers 0 logic 0 area 0]
    foreach group [list {*}$group_names {*}[lsort $external] shared none] {
        set registers_here [value "$walker $group registers"]
        set logic_here [value "$walker $group logic"]
        set area_here [value "$walker $group area"]
        if {$registers_here + $logic_here == 0} continue
        lappend lines [format "%-30s %9d %8d %8d %10.1f" $group $registers_here $logic_here [expr {$registers_here + $logic_here}] $area_here]
        dict incr total registers $registers_here
        dict incr total logic $logic_here
        dict set total area [expr {[dict get $total area] + $area_here}]
    }
    lappend lines [format "%-30s %9d %8d %8d %10.1f" total [dict get $total registers] [dict get $total logic] [expr {[dict get $total registers] + [dict get $total logic]}] [dict get $total area]]
}

# SHARED CELLS
# Each combination of groups is listed with the registers that feed it, the leg slots' by name
proc source_of {walker name} {
    if {[regexp {^u_walker_(?:bid|offer)\.g_slot\[[0-9]+\]\.u_slot\.([A-Za-z0-9_]+)} $name -> register]} {
        return "slot $register"
    }
    set group [label $walker [sink_group $name]]
    if {[string first "to " $group] == 0} { return [string range $group 3 end] }
    return $group
}
proc sources {walker cells} {
    global driver instances state
    set found [dict create]
    set seen [dict create]
    set nets {}
    foreach name $cells { lappend nets {*}[lindex [dict get $instances $name] 1] }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {![dict exists $driver $net]} {
                if {![dict exists $seen $net]} { dict set seen $net 1; dict incr found ports }
                continue
            }
            set name [dict get $driver $net]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            lassign [dict get $instances $name] cell inputs
            if {[dict exists $state $cell]} {
                dict incr found [source_of $walker $name]
                continue
            }
            lappend next {*}$inputs
        }
        set nets $next
    }
    return $found
}
lappend lines ""
lappend lines "Shared cells by the groups that they reach, with the register bits that feed them"
set order [lsort -stride 2 -index 1 -integer -decreasing [dict get $shared]]
foreach {key count} $order {
    if {$count < 20} break
    set fed [lsort -stride 2 -index 1 -integer -decreasing [sources [lindex $key 0] [dict get $members $key]]]
    set list {}
    foreach {source bits} $fed { lappend list "$source $bits" }
    lappend lines [format "%6d  %s" $count $key]
    lappend lines "        fed by [join $list {, }]"
}
set file [open $report w]
puts $file [join $lines \n]
close $file
if {$unreached} {
    puts stderr "walker_parts: $unreached cells of the walkers' control reach no register, gate, SRAM or port"
    exit 1
}
puts "walker_parts: written to $report"
