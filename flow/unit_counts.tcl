lassign $argv tech netlist report
if {$report eq ""} {
    puts stderr "usage: tclsh flow/unit_counts.tcl TECH_DIR NETLIST REPORT"
    exit 2
}
source $tech/tech.tcl

# CELL AREAS
proc read_text {name} {
    set file [open $name rb]
    set data [read $file]
    close $file
    if {[string match *.gz $name]} { set data [zlib gunzip $data] }
    return $data
}
set area [dict create]
foreach library $slow_libs {
    foreach {all cell value} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^\}]*?\marea\s*:\s*([0-9.eE+-]+)} [read_text $library]] {
        if {![dict exists $area $cell]} { dict set area $cell $value }
    }
}

# UNITS
# The first pattern that matches an instance's flat name gives its unit. Cells that the layout adds
# have flat names of their own and are grouped by kind.
set patterns {
    {^(u_walker_(?:bid|offer)\.g_slot\[[0-9]+\])\.}
    {^(u_walker_(?:bid|offer)\.u_price)\.}
    {^(g_bank\[[0-9]+\])\.}
    {^([A-Za-z0-9_]+)\.}
}
set added {
    {layout: clock tree}      {^clkbuf_}
    {layout: SRAM clock taps} {^sram_clock}
    {layout: hold buffers}    {^hold[0-9]+$}
    {layout: port buffers}    {^(input|output|port_buffer)[0-9]+$}
    {layout: repair buffers}  {^(rebuffer|load_slew|remap)[0-9]+$}
}
proc unit_of {name} {
    global patterns added
    foreach pattern $patterns {
        if {[regexp $pattern $name -> unit]} { return $unit }
    }
    foreach {unit pattern} $added {
        if {[regexp $pattern $name]} { return $unit }
    }
    return top
}

# NETLIST
proc add {unit key value} {
    global counts
    set now [expr {[dict exists $counts $unit $key] ? [dict get $counts $unit $key] : 0}]
    dict set counts $unit $key [expr {$now + $value}]
}
set text [read_text $netlist]
set counts [dict create]
set unknown {}
# Instances as synthesis writes them (pins on the lines below) or as the layout writes them
foreach {all cell name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s+\((?:\s*$|\.)} $text] {
    if {$cell in {module input output wire assign}} continue
    if {![dict exists $area $cell]} { lappend unknown $cell; continue }
    set unit [unit_of $name]
    add $unit cells 1
    add $unit registers [regexp {^(DFF|SDF|DHL|DLL)} $cell]
    add $unit gates [string match ICG* $cell]
    add $unit macros [string match fakeram* $cell]
    add $unit area [dict get $area $cell]
}
if {[llength $unknown]} {
    puts stderr "unit_counts: cells without an area in the slow libraries: [lsort -unique $unknown]"
    exit 1
}
if {![dict size $counts]} {
    puts stderr "unit_counts: no cell instance read from $netlist"
    exit 1
}

# REPORT
set lines {}
lappend lines [format "%-32s %8s %9s %6s %6s %11s" unit cells registers gates macros area_um2]
set total [dict create cells 0 registers 0 gates 0 macros 0 area 0]
set groups [dict create]
proc add_group {group key value} {
    global groups
    set now [expr {[dict exists $groups $group $key] ? [dict get $groups $group $key] : 0}]
    dict set groups $group $key [expr {$now + $value}]
}
foreach unit [lsort -dictionary [dict keys $counts]] {
    set row [dict get $counts $unit]
    lappend lines [format "%-32s %8d %9d %6d %6d %11.1f" $unit {*}[dict values [dict filter $row key cells registers gates macros]] [dict get $row area]]
    dict for {key value} $row { dict set total $key [expr {[dict get $total $key] + $value}] }
    regsub {\[[0-9]+\]} $unit {[*]} group
    if {$group ne $unit} {
        foreach key {cells area} { add_group $group $key [dict get $row $key] }
        add_group $group members 1
    }
}
lappend lines [format "%-32s %8d %9d %6d %6d %11.1f" total [dict get $total cells] [dict get $total registers] [dict get $total gates] [dict get $total macros] [dict get $total area]]
lappend lines ""
lappend lines [format "%-32s %8s %8s %11s %11s" group members cells area_um2 cells_each]
dict for {group row} $groups {
    lappend lines [format "%-32s %8d %8d %11.1f %11.1f" $group [dict get $row members] [dict get $row cells] [dict get $row area] [expr {double([dict get $row cells]) / [dict get $row members]}]]
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts "unit_counts: [dict get $total cells] cells in [dict size $counts] units, written to $report"
