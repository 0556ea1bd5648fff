source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] margins.tcl]
source [file join [file dirname [info script]] corners.tcl]
foreach name {ECO_START_DB ECO_START_SPEF ECO_PATCH ECO_CHAINS ECO_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_edit: environment variable $name is not set"
    }
}
set started [clock seconds]
set work $::env(ECO_WORK)
set reports $layout_dir/reports
file mkdir $work

# RELEASE DATABASE
# The release's routed and filled database, timed on its own extraction
read_corner_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_layout_sdc
source $::env(TECH_DIR)/rc.tcl
set_wire_rc -clock -layer M5
source $::env(TECH_DIR)/layers.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
# Port budgets on the extracted arrivals, as the route stage reads them
read_layout_sdc
report_stage eco_start
source [file join [file dirname [info script]] net_limits.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NAMES
# Names in the database keep the netlist's escapes; the patch names them plain
proc plain_name {name} {
    return [string map {\\ ""} $name]
}
proc register_name {name} {
    set name [plain_name $name]
    regsub {\$_[A-Za-z0-9_]+_$} $name "" name
    return $name
}
set escaped_names 0
foreach inst [$block getInsts] {
    if {[string first "\\\[" [$inst getName]] >= 0} {
        set escaped_names 1
        break
    }
}
proc database_name {name} {
    if {$::escaped_names} {
        return [string map {[ "\\[" ] "\\]"} $name]
    }
    return $name
}
proc unique_inst_name {name} {
    set candidate [database_name $name]
    set count 0
    while {[$::block findInst $candidate] ne "NULL"} {
        incr count
        set candidate [database_name "${name}_$count"]
    }
    return $candidate
}
proc unique_net_name {name} {
    set candidate [database_name $name]
    set count 0
    while {[$::block findNet $candidate] ne "NULL"} {
        incr count
        set candidate [database_name "${name}_$count"]
    }
    return $candidate
}
# Path of the unit that a netlist name belongs to, with its final dot
proc unit_prefix {name} {
    if {[regexp {^(.*\.)[^.]*$} $name -> prefix]} {
        return $prefix
    }
    return ""
}

array set register_inst {}
foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]]} {
        set register_inst([register_name [$inst getName]]) $inst
    }
}
set start_insts [llength [$block getInsts]]

# Every net whose pins change or move, for the route
array set touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        set ::touched([$net getName]) 1
    }
}
proc reconnect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}
set new_insts {}
proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_edit: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master [unique_inst_name $name]]
    lappend ::new_insts $inst
    return $inst
}
proc new_net {name} {
    return [odb::dbNet_create $::block [unique_net_name $name]]
}

# PATCH
set endpoints {}
set registers {}
set removed {}
set cells {}
array set leaf {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "#"} {
        continue
    }
    switch [lindex $line 0] {
        endpoint { lappend endpoints [lrange $line 1 end] }
        register { lappend registers [lrange $line 1 end] }
        removed { lappend removed [lindex $line 1] }
        cell { lappend cells [lrange $line 1 end] }
        leaf { set leaf([lindex $line 1]) [lrange $line 2 end] }
        default { error "eco_edit: unread line in $::env(ECO_PATCH): $line" }
    }
}
close $file
if {[llength $endpoints] == 0} {
    error "eco_edit: the patch $::env(ECO_PATCH) has no endpoints"
}
if {[llength $removed] > 0} {
    error "eco_edit: the patch removes registers, which this ECO does not handle: $removed"
}
puts "eco_edit: [llength $endpoints] endpoints, [llength $registers] new registers, [llength $cells] cone cells"

remove_fillers
global_route -start_incremental

# NEW REGISTERS
# Made directly as the scan twins of the flow, synchronizer stages as plain
# flops; each output net is made with the flop
set scan_enable_port [[$block findBTerm scan_en] getNet]
set new_registers {}
foreach entry $registers {
    lassign $entry name instance master clock
    if {[info exists register_inst($name)]} {
        error "eco_edit: new register $name is already in the database"
    }
    set sync [is_sync_stage $instance]
    if {$sync} {
        set cell $master
    } else {
        set cell [scan_twin $master]
        if {$cell eq ""} {
            error "eco_edit: register $name is a $master, which has no scan twin"
        }
    }
    set inst [new_inst $cell $instance]
    set output [new_net "[plain_name $instance]_qn"]
    [$inst findITerm QN] connect $output
    set register_inst($name) $inst
    lappend new_registers [list $name $inst $clock $sync]
}

# LEAVES
# A register's output at its QN pin (behind the inverter that the swap added
# to a flop with Q), a port after its input buffer, a macro's output pin, a
# net of the database that carries the same function; a constant gets a tie
# cell of its own at each load
proc leaf_net {net_name} {
    lassign $::leaf($net_name) kind name pin
    switch $kind {
        register {
            if {![info exists ::register_inst($name)]} {
                error "eco_edit: leaf register $name is not in the database"
            }
            set inst $::register_inst($name)
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" && $pin eq "Q"} {
                set inverter [$::block findInst "[$inst getName]_scan_inverter"]
                if {$inverter ne "NULL"} {
                    set iterm [$inverter findITerm Y]
                }
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco_edit: register $name has no net on $pin"
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco_edit: no port $name"
            }
            set net [$bterm getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
                return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
        macro {
            set inst [$::block findInst [database_name $name]]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
                error "eco_edit: no net on macro pin $name/$pin"
            }
            return [[$inst findITerm $pin] getNet]
        }
        constant {
            return "constant:$name"
        }
        net {
            set net [$::block findNet [database_name $name]]
            if {$net eq "NULL"} {
                error "eco_edit: no net $name in the database"
            }
            return $net
        }
        default {
            error "eco_edit: leaf $net_name is $kind, which the ECO cannot connect"
        }
    }
}

array set cone_net {}
proc patch_net {net_name unit} {
    if {[info exists ::cone_net($net_name)]} {
        return $::cone_net($net_name)
    }
    if {[info exists ::leaf($net_name)]} {
        set net [leaf_net $net_name]
    } else {
        set net [new_net "${unit}eco_net[string map {. _} $net_name]"]
    }
    set ::cone_net($net_name) $net
    return $net
}
set tie_count 0
proc connect_patch_pin {iterm net_name unit} {
    set net [patch_net $net_name $unit]
    if {[string match constant:* $net]} {
        set value [lindex [split $net :] 1]
        set tie_master [lindex $::tie_cells [expr {$value ? 0 : 1}] 0]
        set tie [new_inst $tie_master "${unit}eco_tie_$::tie_count"]
        set net [new_net "${unit}eco_tie_net_$::tie_count"]
        incr ::tie_count
        foreach tie_iterm [$tie getITerms] {
            if {[$tie_iterm isOutputSignal]} {
                $tie_iterm connect $net
            }
        }
    }
    reconnect $iterm $net
}

# CONE CELLS
# Each cell of the patched netlist's cones, named after it within its unit
set cone_insts {}
foreach entry $cells {
    lassign $entry name master connections
    set unit [unit_prefix $name]
    set inst [new_inst $master "${unit}eco[string range $name [string length $unit] end]"]
    lappend cone_insts $inst
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_edit: cell $master has no pin $pin"
        }
        connect_patch_pin $iterm $net_name $unit
    }
}

# ENDPOINTS
# The old net of each endpoint pin is kept for the sweep. An output port is
# driven through its port buffer, whose input takes the new cone.
set old_nets {}
set endpoint_pins {}
foreach entry $endpoints {
    lassign $entry status kind name pin net_name
    switch $kind {
        register {
            set iterm [$register_inst($name) findITerm $pin]
        }
        macro - clock_gate {
            set inst [$block findInst [database_name $name]]
            if {$inst eq "NULL"} {
                error "eco_edit: no instance $name"
            }
            set iterm [$inst findITerm $pin]
        }
        port {
            set driver [net_driver [[$block findBTerm $name] getNet]]
            if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
                error "eco_edit: output port $name has no port buffer"
            }
            set iterm [[$driver getInst] findITerm A]
        }
    }
    if {$iterm eq "NULL"} {
        error "eco_edit: endpoint $kind $name has no pin $pin"
    }
    set inst [$iterm getInst]
    set touch_flag [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
    }
    connect_patch_pin $iterm $net_name [unit_prefix $name]
    $inst setDoNotTouch $touch_flag
    lappend endpoint_pins "$status $kind $name/$pin"
}

# SWEEP
# Gates of the old cones that are left without loads go, back to the leaves;
# registers, macros, clock gates and cells under dont_touch stay
set removed_cells {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        touch $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_flop $master] || [$master isBlock] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            incr outputs
        }
    }
    if {$outputs > 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            lappend queue [[$iterm getNet] getName]
        }
    }
    lappend removed_cells "[plain_name [$inst getName]] [$master getName]"
    odb::dbInst_destroy $inst
    unset -nocomplain ::touched([$net getName])
    odb::dbNet_destroy $net
}
puts "eco_edit: [llength $removed_cells] cells of the old cones removed"

# PLACEMENT
# Each new cell at the centroid of the pins that it connects to, found by
# repeated averaging with the unchanged cells held; clock and scan-enable
# nets are left out, since they are joined after this
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
array set is_new {}
foreach inst $new_insts {
    set is_new([$inst getName]) 1
}
# A net that an unchanged cell drives pulls to its driver; one that a new
# cell drives, to its unchanged loads
proc fixed_pins {net self} {
    set points {}
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![info exists ::is_new([[$driver getInst] getName])]} {
        lassign [$driver getAvgXY] found x y
        return [list [list $x $y]]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $self || [info exists ::is_new([$inst getName])]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    return $points
}
proc mean_point {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set all_fixed {}
foreach inst $new_insts {
    set name [$inst getName]
    set nets($name) {}
    set fixed {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        lappend nets($name) $net
        set points [fixed_pins $net $inst]
        if {[llength $points] > 0} {
            lappend fixed [mean_point $points]
        }
    }
    set fixed_point($name) $fixed
    set all_fixed [concat $all_fixed $fixed]
}
set middle [mean_point $all_fixed]
foreach inst $new_insts {
    set name [$inst getName]
    set position($name) [expr {[llength $fixed_point($name)] > 0 ? [mean_point $fixed_point($name)] : $middle}]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_insts {
        set name [$inst getName]
        set points $fixed_point($name)
        foreach net $nets($name) {
            foreach iterm [$net getITerms] {
                set other [[$iterm getInst] getName]
                if {$other ne $name && [info exists is_new($other)]} {
                    lappend points $position($other)
                }
            }
        }
        if {[llength $points] > 0} {
            set next($name) [mean_point $points]
        } else {
            set next($name) $position($name)
        }
    }
    array set position [array get next]
}
set core [$block getCoreArea]
foreach inst $new_insts {
    lassign $position([$inst getName]) x y
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max(int($x - $width / 2), [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# CLOCKS
# Each new flop takes an existing leaf net of its own clock near it, the
# nets that drive flops' clock pins: for a free clock a net reached from the
# port through buffers alone, never behind a clock gate
proc database_clock_source {net} {
    set start [$net getName]
    if {[info exists ::clock_source_of($start)]} {
        return $::clock_source_of($start)
    }
    set result none
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set result "port:[[lindex $bterms 0] getName]"
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set result "clock_gate:[plain_name [$inst getName]]"
            break
        }
        if {![is_buffer [$inst getMaster]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set ::clock_source_of($start) $result
    return $result
}
proc nearest_pin_distance {net x y pin_filter} {
    set best 1e18
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![{*}$pin_filter $iterm]} {
            continue
        }
        lassign [$iterm getAvgXY] found px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}
proc is_clock_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [[$iterm getInst] getMaster]]}]
}
proc is_scan_enable_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]}]
}
array set leaf_nets {}
array set scan_enable_nets {}
foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]] || [info exists is_new([$inst getName])]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
        lappend leaf_nets([database_clock_source $clock_net]) $clock_net
    }
    set scan_enable [$inst findITerm SE]
    if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} {
        set scan_enable_nets([[$scan_enable getNet] getName]) [$scan_enable getNet]
    }
}
foreach source [array names leaf_nets] {
    set leaf_nets($source) [lsort -unique $leaf_nets($source)]
}
# The nearest net with loads to spare under the signal fanout limit, unless
# that one is over 20 um further than the nearest of all
set spare_reach 20.0
proc nearest_net {nets x y pin_filter} {
    set ranked {}
    foreach net $nets {
        lappend ranked [list [nearest_pin_distance $net $x $y $pin_filter] $net]
    }
    set ranked [lsort -real -index 0 $ranked]
    lassign [lindex $ranked 0] best_distance best
    foreach item $ranked {
        lassign $item distance net
        if {($distance - $best_distance) / double($::dbu) > $::spare_reach} {
            break
        }
        if {[llength [$net getITerms]] <= $::signal_max_fanout} {
            set best_distance $distance
            set best $net
            break
        }
    }
    return [list $best [expr {$best_distance / double($::dbu)}]]
}
set clock_report {}
foreach entry $new_registers {
    lassign $entry name inst clock sync
    if {![info exists leaf_nets($clock)]} {
        error "eco_edit: no leaf net of $clock in the database for $name"
    }
    lassign [inst_centre $inst] x y
    lassign [nearest_net $leaf_nets($clock) $x $y is_clock_pin] clock_net distance
    [$inst findITerm CLK] connect $clock_net
    touch $clock_net
    lappend clock_report [format "%-48s %-18s %-40s %6.1f" $name [lindex [split $clock :] 1] [$clock_net getName] $distance]
    if {!$sync} {
        lassign [nearest_net [lmap {name net} [array get scan_enable_nets] {set net}] $x $y is_scan_enable_pin] \
            scan_enable_net distance
        [$inst findITerm SE] connect $scan_enable_net
        touch $scan_enable_net
    }
}

# SCAN CHAINS
# New scan flops of clk_core go at the end of the core chain that ends
# nearest them, those of clk_fabric at the end of chain 15; each chain's
# scan_out buffer then takes the last new flop. New flops are ordered by clock
# leaf, then along the Hilbert curve, as in the tree stage.
set chain_file [open $::env(ECO_CHAINS)]
while {[gets $chain_file line] >= 0} {
    if {[string index $line 0] ne "#"} {
        lassign $line chain chain_position name clock inversions
        set chain_clock($chain) $clock
        set chain_length($chain) $chain_position
        set chain_last($chain) $name
    }
}
close $chain_file
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
array set chain_new {}
foreach entry $new_registers {
    lassign $entry name inst clock sync
    if {$sync} {
        continue
    }
    set clock_name [lindex [split $clock :] 1]
    lappend clock_new($clock_name) $inst
}
foreach clock_name [array names clock_new] {
    set chains {}
    foreach chain [lsort -integer [array names chain_clock]] {
        if {$chain_clock($chain) eq $clock_name} {
            lappend chains $chain
        }
    }
    if {[llength $chains] == 0} {
        error "eco_edit: no scan chain of $clock_name"
    }
    set centre [mean_point [lmap inst $clock_new($clock_name) {inst_centre $inst}]]
    set best_chain ""
    set best_distance 1e18
    foreach chain $chains {
        set last [$block findInst [database_name $chain_last($chain)]]
        if {$last eq "NULL"} {
            error "eco_edit: chain $chain ends on $chain_last($chain), which is not in the database"
        }
        lassign [inst_centre $last] x y
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_chain $chain
        }
    }
    set items {}
    foreach inst $clock_new($clock_name) {
        lassign [inst_centre $inst] cx cy
        set x [expr {int(1023.0 * ($cx - [$die xMin]) / $span)}]
        set y [expr {int(1023.0 * ($cy - [$die yMin]) / $span)}]
        lappend items [list [[[$inst findITerm CLK] getNet] getName] [hilbert_index $x $y] $inst]
    }
    set items [lsort -integer -index 1 $items]
    set items [lsort -index 0 $items]
    set chain_new($best_chain) [lmap item $items {lindex $item 2}]
}
set chain_report {}
foreach chain [lsort -integer [array names chain_new]] {
    set output_buffer [[net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    set output_pin [$output_buffer findITerm A]
    set previous [$output_pin getNet]
    set chain_position $chain_length($chain)
    foreach inst $chain_new($chain) {
        [$inst findITerm SI] connect $previous
        touch $previous
        set previous [[$inst findITerm QN] getNet]
        incr chain_position
        lappend chain_report [list $chain $chain_position [plain_name [$inst getName]] $chain_clock($chain) $chain_position]
    }
    set touch_flag [$output_buffer isDoNotTouch]
    $output_buffer setDoNotTouch 0
    reconnect $output_pin $previous
    $output_buffer setDoNotTouch $touch_flag
}

# The chain file of the ECO: the release's order with the new flops at the ends
set order [open $layout_dir/scan_chains_eco.txt w]
set chain_file [open $::env(ECO_CHAINS)]
set lines {}
while {[gets $chain_file line] >= 0} {
    lappend lines $line
}
close $chain_file
puts $order [lindex $lines 0]
foreach chain [lsort -integer [array names chain_clock]] {
    foreach line [lrange $lines 1 end] {
        if {[lindex $line 0] == $chain} {
            puts $order $line
        }
    }
    foreach item $chain_report {
        if {[lindex $item 0] == $chain} {
            puts $order [join $item " "]
        }
    }
}
close $order
global_connect

# LEGALIZATION
# Only new cells move: every other cell is locked around the legalizer and
# then takes its own status again
proc legalize_new_cells {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[info exists ::is_new([$inst getName])]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize_new_cells
check_placement -verbose -report_file_name $reports/eco_place_check.rpt

# FIRST ROUTE OF THE PATCH
proc destroy_touched_wires {} {
    set count 0
    foreach name [array names ::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set destroyed [destroy_touched_wires]
global_route -end_incremental -congestion_report_file $reports/eco_groute_congestion.rpt
estimate_parasitics -global_routing
read_layout_sdc
report_stage eco_patch

# REPAIR OF THE PATCH
# Only new cells and the nets that the patch touched may change: every other
# cell and net is under dont_touch for the repair, which holds the flow's
# limits and the global route's margins
array set held_touch {}
foreach inst [$block getInsts] {
    set held_touch(inst,[$inst getName]) [$inst isDoNotTouch]
    if {![info exists is_new([$inst getName])]} {
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    set held_touch(net,[$net getName]) [$net isDoNotTouch]
    if {![info exists touched([$net getName])] && [$net getSigType] ni {CLOCK POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets [$net getName]
    }
}
set_dont_touch $held_nets
set before_repair [llength [$block getInsts]]
global_route -start_incremental
source [file join [file dirname [info script]] net_limits.tcl]
repair_design -max_wire_length $signal_max_wire_length
repair_timing -setup -setup_margin $stage_margin(global_route,setup)
set hold_target [expr {$stage_margin(global_route,hold) + 1}]
repair_timing -hold -hold_margin $hold_target
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_target
unset_case_analysis [get_ports scan_en]
# The repair also buffers unchanged nets whose global-route estimate breaks
# a limit, which their extraction meets, and whatever dont_touch says. A
# repair buffer stays only where the net that it comes from, back through
# other repair buffers, was touched by the patch; the others go and their
# loads return to that net.
proc repair_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {[info exists ::held_touch(inst,[$inst getName])] || ![is_buffer [$inst getMaster]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}
set unwanted {}
foreach inst [$block getInsts] {
    if {![info exists held_touch(inst,[$inst getName])] && [is_buffer [$inst getMaster]]} {
        set root [repair_root [[$inst findITerm A] getNet]]
        if {![info exists touched([$root getName])]} {
            lappend unwanted [$inst getName]
        }
    }
}
foreach name $unwanted {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    foreach bterm [$output_net getBTerms] {
        error "eco_edit: repair buffer $name drives port [$bterm getName]"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
puts "eco_edit: [llength $unwanted] repair buffers on unchanged nets taken out"

# Repair may take out or rename new cells: the list is made again
set new_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists held_touch(inst,$name)]} {
        set is_new($name) 1
    }
    if {[info exists is_new($name)]} {
        lappend new_insts $inst
    }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
legalize_new_cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists held_touch(inst,$name)]} {
        $inst setDoNotTouch $held_touch(inst,$name)
    }
}
unset_dont_touch $held_nets
foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists held_touch(net,$name)]} {
        $net setDoNotTouch $held_touch(net,$name)
    }
}
global_connect
incr destroyed [destroy_touched_wires]
global_route -end_incremental -congestion_report_file $reports/eco_groute_congestion_final.rpt
check_placement -verbose -report_file_name $reports/eco_groute_check.rpt

# REPORTS
estimate_parasitics -global_routing
read_layout_sdc
report_stage eco_groute
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_groute_electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/eco_groute_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/eco_groute_hold_paths.rpt

# Slack of the patch's own paths: those through its new cells
set patch_pins {}
foreach inst $new_insts {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend patch_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
foreach inst [lmap entry $new_registers {lindex $entry 1}] {
    lappend patch_pins [get_pins "[$inst getName]/D"]
}
# The route starts only when the patch's paths meet the global route's
# margins in both views; the global route itself stops on overflow
set patch_figures {}
set patch_misses {}
foreach {view held} {layout 0 func 1} {
    if {$held} {
        set_case_analysis 0 [get_ports scan_en]
    }
    set setup_paths [find_timing_paths -path_delay max -through $patch_pins -group_path_count 1 -sort_by_slack]
    set hold_paths [find_timing_paths -path_delay min -through $patch_pins -group_path_count 1 -sort_by_slack]
    if {[llength $setup_paths] == 0 || [llength $hold_paths] == 0} {
        error "eco_edit: no timed path through the patch's cells in the $view view"
    }
    set setup_slack [get_property [lindex $setup_paths 0] slack]
    set hold_slack [get_property [lindex $hold_paths 0] slack]
    lappend patch_figures $view [format "setup %.1f hold %.1f" $setup_slack $hold_slack]
    if {$setup_slack < $stage_margin(global_route,setup)} {
        lappend patch_misses "$view setup $setup_slack"
    }
    if {$hold_slack < $stage_margin(global_route,hold)} {
        lappend patch_misses "$view hold $hold_slack"
    }
    report_checks -path_delay min_max -through $patch_pins -group_path_count 5 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $reports/eco_patch_paths_$view.rpt
}
unset_case_analysis [get_ports scan_en]

# EDIT RECORD
set record [open $work/eco_edit.txt w]
puts $record "start_instances $start_insts"
puts $record "end_instances [llength [$block getInsts]]"
puts $record "new_registers [llength $new_registers]"
puts $record "cone_cells [llength $cone_insts]"
puts $record "tie_cells $tie_count"
puts $record "repair_cells [expr {[llength [$block getInsts]] - $before_repair}]"
puts $record "repair_buffers_taken_out [llength $unwanted]"
puts $record "removed_cells [llength $removed_cells]"
puts $record "wires_destroyed $destroyed"
puts $record "touched_nets [array size touched]"
puts $record "patch_paths $patch_figures"
puts $record "run_seconds [expr {[clock seconds] - $started}]"
foreach line $endpoint_pins {
    puts $record "endpoint $line"
}
foreach line $clock_report {
    puts $record "clock $line"
}
foreach item $chain_report {
    puts $record "chain $item"
}
foreach line $removed_cells {
    puts $record "removed $line"
}
foreach inst $new_insts {
    puts $record "added [plain_name [$inst getName]] [[$inst getMaster] getName]"
}
foreach name [lsort [array names touched]] {
    puts $record "touched [plain_name $name]"
}
close $record
puts "eco_edit: [llength $new_insts] cells added, [llength $removed_cells] removed, [array size touched] nets touched"
if {[llength $patch_misses] > 0} {
    error "eco_edit: the patch's paths miss the global route's margins: $patch_misses"
}

write_db $layout_dir/eco_groute.odb
