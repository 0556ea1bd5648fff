foreach name {TECH_DIR REVISION_DB REVISION_BIT REVISION_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "revision_turn: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(REVISION_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bit $::env(REVISION_BIT)

# EVERY CELL BEFORE
proc cell_list {block} {
    set cells {}
    foreach inst [$block getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $cells]
}
set before [cell_list $block]

# THE PAIR OF THE BIT
set pair {}
foreach kind {high low} {
    set matches {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {u_revision\.g_bit\[(\d+)\]\.u_tie_(high|low)$} $name -> found_bit found_kind]
                && $found_bit == $bit && $found_kind eq $kind} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "revision_turn: [llength $matches] cells u_tie_$kind of bit $bit"
    }
    dict set pair $kind [lindex $matches 0]
}
set high_pin [[dict get $pair high] findITerm H]
set low_pin [[dict get $pair low] findITerm L]

# The loaded cell gives the bit; the turn moves its loads to the other cell
set from_pin $low_pin
set to_pin $high_pin
if {[$from_pin getNet] eq "NULL" || [llength [[$from_pin getNet] getITerms]] < 2} {
    set from_pin $high_pin
    set to_pin $low_pin
}
set from_net [$from_pin getNet]
set loads [lsearch -all -inline -not -exact [$from_net getITerms] $from_pin]
if {[llength $loads] == 0} {
    error "revision_turn: neither cell of bit $bit has a load"
}
set to_net [$to_pin getNet]
if {$to_net eq "NULL"} {
    set to_net [odb::dbNet_create $block "revision_turn_bit$bit"]
    $to_pin connect $to_net
}

# METAL EDIT
# Only connections change: each load leaves the one cell's net for the other's.
# The revision nets are under dont_touch, lifted for the edit and set again.
$from_net setDoNotTouch 0
$to_net setDoNotTouch 0
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to_net
}
$from_net setDoNotTouch 1
$to_net setDoNotTouch 1
lassign [$from_pin getAvgXY] found from_x from_y
lassign [$to_pin getAvgXY] found to_x to_y
set jumper [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / double($dbu)}]

# EVERY CELL AFTER
set after [cell_list $block]
if {$before ne $after} {
    error "revision_turn: the edit changed cells, their masters or their places"
}
puts "revision_turn: bit $bit moved [llength $loads] loads from [[$from_pin getInst] getName] to\
[[$to_pin getInst] getName], pins [format %.3f $jumper] um apart; [llength $after] cells unchanged"

# NETLIST
write_verilog -remove_cells [list $tap_cell] $::env(REVISION_NETLIST)
