foreach name {TECH_DIR ECO_START_DB ECO_PATCH ECO_REVISION_BIT ECO_EDIT_DB ECO_EDIT_DEF ECO_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_spares: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(ECO_WORK)
file mkdir $work

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}
proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

# EVERY CELL BEFORE
proc cell_list {block} {
    set cells {}
    foreach inst [$block getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $cells]
}
set cells_before [cell_list $block]

# QUERIES
# Release 2.0's nets that the patch joins are found from registers and ports
# by the cells between them, and each step checks the cell that it passes.
set register_pins {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9_]*$} [plain_name $inst] -> register]} {
        dict lappend register_pins $register $inst
    }
}
proc register_pin {register pin} {
    if {![dict exists $::register_pins $register] || [llength [dict get $::register_pins $register]] != 1} {
        error "eco_spares: no single register $register"
    }
    return [[lindex [dict get $::register_pins $register] 0] findITerm $pin]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco_spares: net [plain_name $net] has no driving cell"
}
# The net on input PIN of the cell that drives NET, which must match PATTERN
proc driver_input {net pattern pin} {
    set driver [driver_of $net]
    if {![string match $pattern [master_of $driver]]} {
        error "eco_spares: [plain_name $net] is driven by [master_of $driver], not $pattern"
    }
    return [[[$driver getInst] findITerm $pin] getNet]
}
# The output net of the single load of NET that matches PATTERN
proc load_output {net pattern} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [master_of $iterm]]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco_spares: [llength $found] loads $pattern on [plain_name $net]"
    }
    foreach iterm [[[lindex $found 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# PORTS OF THE PATCH
set bound [dict create]
dict set bound notice_n [[register_pin u_drop_crossing.u_sync_notice.stage_second QN] getNet]
dict set bound seen [load_output [[register_pin u_drop_crossing.seen QN] getNet] INV*]
set dropped_data [[register_pin u_ahb_regs.dropped D] getNet]
set dropped_next [driver_input $dropped_data AND2* B]
dict set bound rst_n [driver_input $dropped_data AND2* A]
dict set bound dropped_kept_n [driver_input $dropped_next OAI21* B]
dict set bound status_write [load_output [[register_pin u_ahb_regs.status_write_phase QN] getNet] INV*]
dict set bound hwdata_4 [load_output [[$block findBTerm {ahb_hwdata[4]}] getNet] BUF*]
set read_data_3 [[register_pin {u_ahb_regs.ahb_hrdata[3]} D] getNet]
# The AND-OR cells' inputs of one term are interchangeable, so each query
# also checks the other input of its term
set read_value_3 [driver_input $read_data_3 AO32* A1]
dict set bound status_select [driver_input $read_value_3 AO332* C1]
if {[driver_input $read_value_3 AO332* C2] ne $dropped_next} {
    error "eco_spares: the STATUS term of ahb_hrdata\[3\] does not take the dropped flag's next state"
}

# ahb_hrdata[4]'s multiplexer takes the patch's read value in place of release 2.0's
set read_data_4 [[register_pin {u_ahb_regs.ahb_hrdata[4]} D] getNet]
set read_mux_4 [[driver_of $read_data_4] getInst]
if {![string match AO32* [[$read_mux_4 getMaster] getName]]} {
    error "eco_spares: ahb_hrdata\[4\] is driven by [[$read_mux_4 getMaster] getName], not AO32"
}
set read_pin_4 [$read_mux_4 findITerm A1]
dict set bound read_old_4 [$read_pin_4 getNet]
set update [[$read_mux_4 findITerm A2] getNet]
if {[[$read_mux_4 findITerm A3] getNet] ne $update || $update eq [dict get $bound read_old_4]
        || $update ne [[[[driver_of $read_data_3] getInst] findITerm A2] getNet]} {
    error "eco_spares: input A1 of ahb_hrdata\[4\]'s multiplexer is not its read value"
}
set taken_pins [dict create read_new_4 $read_pin_4]

# PATCH NETLIST
set file [open $::env(ECO_PATCH)]
set text [regsub -all {//[^\n]*} [read $file] ""]
close $file
set ports [regexp -all -inline {(?:input|output)\s+wire\s+(\w+)} $text]
set ports [lmap {match name} $ports { set name }]
foreach port $ports {
    if {![dict exists $bound $port] && ![dict exists $taken_pins $port]} {
        error "eco_spares: patch port $port has no query"
    }
}
set patch_cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_[LRS]+)\s+(\w+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\w+)\s*\)} $pins] {
        dict set connections $pin $net
    }
    lappend patch_cells [list $name $master $connections]
}
puts "eco_spares: patch of [llength $patch_cells] cells, ports $ports"

# SPARE GROUPS
# A spare is free while every input but scan and clock is on its group's tie
# and its output drives nothing but, for a flop, its chain.
set spare_kinds {
    INVx2_ASAP7_75t_L {inv} BUFx2_ASAP7_75t_L {buf} NAND2x2_ASAP7_75t_L {nand2} NOR2x1_ASAP7_75t_L {nor2}
    AOI21x1_ASAP7_75t_L {aoi21} OAI21x1_ASAP7_75t_L {oai21} XOR2x1_ASAP7_75t_L {xor2} AO22x1_ASAP7_75t_L {mux}
    SDFHx1_ASAP7_75t_L {flop fabric_flop} TIEHIx1_ASAP7_75t_L {tie_high} TIELOx1_ASAP7_75t_L {tie_low}
}
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\w+?)_(inv|buf|nand2|nor2|aoi21|oai21|xor2|mux|flop|fabric_flop|tie_high|tie_low|input_tie)_\d+$} \
            [plain_name $inst] -> group kind]} {
        continue
    }
    dict lappend groups $group $inst
}
proc is_free {inst tie_net} {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {SE SI CLK} && [$iterm getNet] ne $tie_net} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [llength [[$iterm getNet] getITerms]]
            set chain [expr {[string match SDFH* [[$inst getMaster] getName]] ? 2 : 1}]
            if {$loads > $chain} {
                return 0
            }
        }
    }
    return 1
}
# The clock port that a register's clock pin reaches through the tree
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        set inst [$driver getInst]
        set input NULL
        foreach pin {A CLK} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set input [$inst findITerm $pin]
                break
            }
        }
        if {$input eq "NULL"} {
            error "eco_spares: clock trace stops at [plain_name $inst]"
        }
        set net [$input getNet]
    }
}
set patch_clock [clock_root [register_pin u_ahb_regs.dropped CLK]]

set group_centre [dict create]
set group_tie [dict create]
dict for {group insts} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    dict set group_centre $group [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    dict set group_tie $group [$block findNet spare_${group}_tie]
}

# SPARE CHOICE
# Each patch cell takes a free spare of its kind from the group nearest to
# the nets that it joins, and from the next group where that kind is used up.
# A net's point is the centre of the pins known so far: release 2.0's pins,
# and the spares already chosen for the patch.
proc net_point {net_name} {
    set points {}
    if {[dict exists $::bound $net_name]} {
        foreach iterm [[dict get $::bound $net_name] getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend points [list $x $y]
            }
        }
    }
    if {[dict exists $::taken_pins $net_name]} {
        lassign [[dict get $::taken_pins $net_name] getAvgXY] found x y
        lappend points [list $x $y]
    }
    foreach {cell_name chosen} $::chosen_cells {
        foreach {pin net} [dict get $::patch_connections $cell_name] {
            if {$net eq $net_name} {
                lappend points [$chosen getLocation]
            }
        }
    }
    return $points
}
set patch_connections [dict create]
foreach cell $patch_cells {
    dict set patch_connections [lindex $cell 0] [lindex $cell 2]
}
set chosen_cells [dict create]
set used_spares [dict create]
set pending $patch_cells
while {[llength $pending] > 0} {
    set waiting {}
    foreach cell $pending {
        lassign $cell name master connections
        set points {}
        foreach {pin net} $connections {
            lappend points {*}[net_point $net]
        }
        if {[llength $points] == 0} {
            lappend waiting $cell
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
        if {![dict exists $spare_kinds $master]} {
            error "eco_spares: $name is a $master, which is no spare kind"
        }
        set best {}
        dict for {group insts} $groups {
            lassign [dict get $group_centre $group] centre_x centre_y
            set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
            foreach inst $insts {
                if {[[$inst getMaster] getName] ne $master || [dict exists $used_spares [$inst getName]]} {
                    continue
                }
                if {![is_free $inst [dict get $group_tie $group]]} {
                    continue
                }
                if {[string match SDFH* $master] && [clock_root [$inst findITerm CLK]] ne $patch_clock} {
                    continue
                }
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $group $inst]
                }
                break
            }
        }
        if {$best eq ""} {
            error "eco_spares: no free spare $master for $name"
        }
        lassign $best distance group inst
        dict set chosen_cells $name $inst
        dict set used_spares [$inst getName] [list $name $group $distance $x $y]
        puts "eco_spares: $name on [plain_name $inst] of group $group, [um $distance] um from its nets"
    }
    if {[llength $waiting] == [llength $pending]} {
        error "eco_spares: no net of [join [lmap cell $waiting { lindex $cell 0 }]] has a known point"
    }
    set pending $waiting
}

# METAL EDIT
# Only connections change. Each chosen spare leaves its group's tie; its
# pins join release 2.0's nets or the patch's own. A spare flop keeps its
# clock, scan enable and chain, and its QN net, which drives the chain, also
# carries the flag.
set changed_nets [dict create]
proc mark_changed {net} {
    dict set ::changed_nets [$net getName] $net
}
set patch_nets [dict create]
dict for {port net} $bound {
    dict set patch_nets $port $net
}
foreach {name inst} $chosen_cells {
    foreach {pin net_name} [dict get $patch_connections $name] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_spares: [plain_name $inst] has no pin $pin"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {[dict exists $patch_nets $net_name]} {
                error "eco_spares: patch net $net_name has two drivers"
            }
            dict set patch_nets $net_name [$iterm getNet]
        }
    }
}
foreach {name inst} $chosen_cells {
    $inst setDoNotTouch 0
    foreach {pin net_name} [dict get $patch_connections $name] {
        if {![dict exists $patch_nets $net_name]} {
            dict set patch_nets $net_name [odb::dbNet_create $block eco_2_1_$net_name]
        }
        set net [dict get $patch_nets $net_name]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old eq $net} {
            continue
        }
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            mark_changed $old
            $iterm disconnect
        }
        $net setDoNotTouch 0
        $iterm connect $net
        mark_changed $net
    }
    $inst setDoNotTouch 1
}
dict for {port iterm} $taken_pins {
    set net [dict get $patch_nets $port]
    mark_changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    mark_changed $net
}

# METAL REVISION
# The bit's loads move to the other cell of its pair
set bit $::env(ECO_REVISION_BIT)
set pair {}
foreach inst [$block getInsts] {
    if {[regexp "^u_ahb_regs\\.u_revision\\.g_bit\\\[$bit\\\]\\.u_tie_(high|low)\$" [plain_name $inst] -> kind]} {
        dict set pair $kind $inst
    }
}
if {[dict size $pair] != 2} {
    error "eco_spares: no tie pair for revision bit $bit"
}
set high_pin [[dict get $pair high] findITerm H]
set low_pin [[dict get $pair low] findITerm L]
set from_pin $low_pin
set to_pin $high_pin
if {[$from_pin getNet] eq "NULL" || [llength [[$from_pin getNet] getITerms]] < 2} {
    set from_pin $high_pin
    set to_pin $low_pin
}
set from_net [$from_pin getNet]
set loads [lsearch -all -inline -not -exact [$from_net getITerms] $from_pin]
set to_net [$to_pin getNet]
if {$to_net eq "NULL"} {
    set to_net [odb::dbNet_create $block eco_2_1_revision_$bit]
    $to_pin connect $to_net
}
foreach net [list $from_net $to_net] {
    $net setDoNotTouch 0
    mark_changed $net
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to_net
}
foreach net [list $from_net $to_net] {
    $net setDoNotTouch 1
}
puts "eco_spares: revision bit $bit moved [llength $loads] loads from [plain_name [$from_pin getInst]]\
to [plain_name [$to_pin getInst]]"

# Every net of the patch has one driver and a load
dict for {net_name net} $patch_nets {
    set drivers 0
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "eco_spares: patch net $net_name has $drivers drivers and $loads loads"
    }
}

# EVERY CELL AFTER
if {[cell_list $block] ne $cells_before} {
    error "eco_spares: the edit changed cells, their masters or their places"
}

# WIRES OF THE CHANGED NETS
# Their wires go, and only these nets are routed again
set file [open $work/changed_nets.txt w]
dict for {name net} $changed_nets {
    set wire [$net getWire]
    set had [expr {$wire ne "NULL"}]
    if {$had} {
        odb::dbWire_destroy $wire
    }
    puts $file "[plain_name $net] [llength [$net getITerms]] [llength [$net getBTerms]] $had"
}
close $file
set file [open $work/spares_used.txt w]
dict for {spare use} $used_spares {
    lassign $use cell group distance x y
    set inst [$block findInst $spare]
    puts $file "[string map {\\ ""} $spare] [[$inst getMaster] getName] $group $cell [um $distance]"
}
close $file
puts "eco_spares: [dict size $used_spares] spares used, [dict size $changed_nets] nets changed,\
[llength $cells_before] cells unchanged"

write_db $::env(ECO_EDIT_DB)
write_def $::env(ECO_EDIT_DEF)
