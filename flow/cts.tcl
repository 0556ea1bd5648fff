source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] margins.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] sram_branch.tcl]
source [file join [file dirname [info script]] channel_regions.tcl]
read_stage_corners place
source $::env(TECH_DIR)/layers.tcl
set_routing_layers -clock M5-M7
set block [ord::get_db_block]
set reports $layout_dir/reports

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the registers that drive them. Their clock pins leave the clock
# net here and join the register tree after it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm clk]
        lappend sram_clock_pins [list $inst [[$clock_pin getNet] getName]]
        $clock_pin disconnect
    }
}

# CLOCK TREES
# Clock wires are priced on M5 and routed on M5 to M7. Gated branches are
# balanced against the free ones. Clusters span at most 60 um: wider, the
# net that fed the west arm's five engine clock gates had 67 ps of slew at
# the gates, over the 60 ps that sign-off allows at the typical corner.
# The slew aim binds the register pins only. Above them, no cell of the tree
# is more than 60 um from its driver: without a bound the centre buffer's
# net spanned 254 um to six loads and had 121 ps of slew at the slow corner,
# and 80 um still left 67 ps at the leg slots' clock gates.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew 45 -sink_clustering_max_diameter 60 -distance_between_buffers 60 -apply_ndr none
set_propagated_clock [all_clocks]

# LONG CLOCK BRANCHES
# Clustering bounds the register leaves only. Above them the tree builder can
# hang clock gates far apart on one net: one buffer drove the gates of bank 2,
# bank 9 and the bid price stage over 117 um of wire, and bank 9's gate saw
# 76 ps of slew at the typical corner, over the 60 ps that sign-off allows at
# clock pins. A gate or register further than 80 um from its driver gets a
# repeater halfway along its branch; the tree's own buffers are balanced by
# the builder and keep their branches.
set clock_branch_limit 80.0
set dbu [$block getDbUnitsPerMicron]
set far_loads {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_buffer [[$iterm getInst] getMaster]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $clock_branch_limit} {
            lappend far_loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {($x + $driver_x) / 2.0 / $dbu}] \
                [expr {($y + $driver_y) / 2.0 / $dbu}]]
        }
    }
}
foreach load $far_loads {
    lassign $load pin_name x y
    set repeater [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $pin_name] \
        -location [list $x $y] -buffer_name clock_branch -net_name clock_branch]
    [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet] setSigType CLOCK
    puts "cts: repeater [get_full_name $repeater] at ([format %.1f $x], [format %.1f $y]) for $pin_name"
}
puts "cts: [llength $far_loads] clock gates and registers over $clock_branch_limit um from their drivers"

# CLOCK NET SLEW
# Once the spare flops joined its sinks, the builder drove seven leaf
# buffers from a BUFx4, with 61.8 ps of slew at their inputs on the routed
# layout at the slow corner, over the 60 ps that sign-off allows. Every
# buffer of the tree whose net's slowest input pin is over 50 ps at the slow
# corner, on estimates with the kit's extraction rules, takes the next size
# up. A buffer of the largest size is doubled instead: a second one beside
# it, from the same input net, drives the half of the loads on the far side
# of the net's longer axis.
# A clock gate's output net is held to the same aim: the gate keeps the cell
# of its wrapper, since the kit bars clock gates from every optimizer, and a
# clock buffer behind it drives the net, which the following passes size as
# any other. Release 2.0 had 61.8 ps at the slow corner on the bid price
# stage's gated clock, whose gate the loop passed over.
set clock_net_slew_limit 50.0
set largest_clock_buffer [lindex $clock_buffers end]
set_extraction_rules_file $rcx_rules
proc slowest_input_slew {net} {
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return $slew
}
proc double_clock_buffer {block driver} {
    set net [[$driver findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
    set name [$driver getName]_double
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach item [lrange $sorted [expr {[llength $sorted] / 2}] end] {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $twin_net
    }
    lassign [$driver getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    return $twin
}
for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set slow_nets {}
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set cell [[[$driver getInst] getMaster] getName]
        set buffer [expr {[$net getSigType] eq "CLOCK" && [string match BUF* $cell]}]
        if {!$buffer && ![string match ICG* $cell]} {
            continue
        }
        set slew [slowest_input_slew $net]
        if {$slew > $clock_net_slew_limit} {
            lappend slow_nets [list [$driver getInst] $slew]
        }
    }
    if {[llength $slow_nets] == 0} {
        break
    }
    foreach item $slow_nets {
        lassign $item driver slew
        set cell [[$driver getMaster] getName]
        set net [[$driver findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]] getNet]
        if {[string match ICG* $cell]} {
            set gate_buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets [$net getName]] \
                -buffer_name clock_gate_buffer -net_name clock_gate_buffer]
            set gate_buffer [$block findInst [get_full_name $gate_buffer]]
            $net setSigType CLOCK
            [[$gate_buffer findITerm Y] getNet] setSigType CLOCK
            puts "cts: gate [$driver getName] drives its net through [$gate_buffer getName], [format %.1f $slew] ps on its net"
        } elseif {$cell eq $largest_clock_buffer && [llength [$net getITerms]] < 3} {
            puts "cts: [$driver getName] drives one pin and is left, [format %.1f $slew] ps on its net"
        } elseif {$cell eq $largest_clock_buffer} {
            set twin [double_clock_buffer $block $driver]
            puts "cts: [$driver getName] doubled by [$twin getName], [format %.1f $slew] ps on its net"
        } else {
            set bigger [lindex $clock_buffers [expr {[lsearch $clock_buffers $cell] + 1}]]
            replace_cell [$driver getName] $bigger
            puts "cts: [$driver getName] from $cell to $bigger, [format %.1f $slew] ps on its net"
        }
    }
}
source $::env(TECH_DIR)/rc.tcl
set_wire_rc -clock -layer M5

# SCAN ORDER BY CLOCK LEAF
# A shift path between two leaves of the tree needs hold buffers for the skew
# between them. Each chain keeps its flops and its scan pins and now runs
# through the flops of one leaf net before the next: leaves by the curve's
# index of their centre, flops of a leaf by their own index. The first flop
# after a reset synchronizer may feed only its second, so a chain that would
# end on it, where it would also drive scan_out, ends one flop later.
# Buffers that placement put on the old shift wires and that drive nothing
# else go.
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set flop_named([string map {\\ ""} [$inst getName]]) $inst
    }
}
set chain_file [open $layout_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
    if {[string index $line 0] ne "#"} {
        lassign $line chain position name clock
        lappend chain_flops($chain) $flop_named($name)
        set chain_clock($chain) $clock
    }
}
close $chain_file
set order [open $layout_dir/scan_chains_cts.txt w]
puts $order "# chain position instance clock inversions"
foreach chain [lsort -integer [array names chain_flops]] {
    set flops $chain_flops($chain)
    set input_net [[[lindex $flops 0] findITerm SI] getNet]
    set output_buffer [[net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    set output_pin [$output_buffer findITerm A]
    array unset leaf_x
    array unset leaf_y
    set items {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {int(1023.0 * ([$box xCenter] - [$die xMin]) / $span)}]
        set y [expr {int(1023.0 * ([$box yCenter] - [$die yMin]) / $span)}]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lappend items [list $leaf [hilbert_index $x $y] $inst]
        lappend leaf_x($leaf) $x
        lappend leaf_y($leaf) $y
    }
    foreach leaf [array names leaf_x] {
        set count [llength $leaf_x($leaf)]
        set leaf_index($leaf) [hilbert_index [expr {[tcl::mathop::+ {*}$leaf_x($leaf)] / $count}] \
            [expr {[tcl::mathop::+ {*}$leaf_y($leaf)] / $count}]]
    }
    set items [lmap item $items {linsert $item 0 $leaf_index([lindex $item 0])}]
    set items [lsort -integer -index 2 $items]
    set items [lsort -index 1 $items]
    set items [lsort -integer -index 0 $items]
    set last [lindex $items end 3]
    if {[llength $items] > 1 && [string match {*.drive_first*} [string map {\\ ""} [$last getName]]]} {
        set items [lreplace $items end-1 end [lindex $items end] [lindex $items end-1]]
    }

    set old_nets {}
    set previous $input_net
    set position 0
    foreach item $items {
        set inst [lindex $item 3]
        set scan_input [$inst findITerm SI]
        lappend old_nets [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        incr position
        puts $order "$chain $position [string map {\\ ""} [$inst getName]] $chain_clock($chain) $position"
    }
    lappend old_nets [$output_pin getNet]
    $output_buffer setDoNotTouch 0
    $output_pin disconnect
    $output_pin connect $previous
    $output_buffer setDoNotTouch 1

    # Buffers left without loads, back along each old shift wire
    foreach net $old_nets {
        while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]] || [[$driver getInst] isDoNotTouch]} {
                break
            }
            set buffer [$driver getInst]
            set feed [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set net $feed
        }
    }
}
close $order
estimate_parasitics -placement

# SPARE FLOPS
# Sinks of the tree and re-ordered on their chains by now; dont_touch keeps
# repair from sizing, moving or buffering them from here on. The builder and
# the re-order refuse a flop under dont_touch, so it comes only now.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [is_flop [$inst getMaster]]} {
        $inst setDoNotTouch 1
    }
}

# SRAM CLOCK TAPS
# Each SRAM is clocked ahead of the registers that drive its inputs, so that
# a register's fast clock-to-output meets the SRAM's hold, which binds at the
# fast corner. A clock buffer in the SRAM's channel drives its pin, and a
# second one beside the tap drives the wire between them, so that the tree
# net takes one input pin. The tap is the free tree net whose arrival, once
# connected and timed, comes closest to the aimed lead; delay buffers and the
# sizes of the two buffers then trim the lead. The taps move the registers'
# arrival a little, so they are chosen twice. A tap more than 60 um from its
# SRAM drives the wire with a stronger buffer, as the east arm's SRAMs are
# far from every early net.
set sram_buffer [lindex $clock_buffers 2]
set tap_buffer_cell [lindex $clock_buffers 0]
set longest_tap_wire 160.0
set buffer_delay 12.0
set wire_delay_per_um 0.1
set dbu [$block getDbUnitsPerMicron]
# Taps and leads are timed on estimates with the kit's extraction rules, as
# the global-route stage times them. With the set-up's own values the tree
# stage left leads up to 6 ps under what global route then measured, and
# with the rules within 3 ps.
set_extraction_rules_file $rcx_rules
# Taps only on the free tree: the nets reached from the SRAMs' own clock net
# through clock buffers, never behind a clock gate. Not on the port's net: a
# tap's load there slows the root buffer and so the whole tree. Each driver
# comes with its depth, 0 for the root buffer.
proc free_tree_drivers {block net_name} {
    set drivers {}
    set queue [list [list [$block findNet $net_name] 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            lappend drivers [list $output $depth]
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
    }
    return $drivers
}
proc sram_channel_group {block bank} {
    foreach group [$block getGroups] {
        if {[regexp {^sram_channel_(.*)$} [$group getName] -> banks] && $bank in [split $banks _]} {
            return $group
        }
    }
    return NULL
}
# insert_buffer puts a new buffer in the region of its loads. The tap buffer
# and the repeaters belong beside the tap and on the wire: left in the
# channel's region, legalization would drag them to the SRAM and hang the
# long wire on the tree net, which slowed the whole tree by 36 ps.
proc leave_region {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
}

# Buffers and driving registers of each SRAM
foreach entry $sram_clock_pins {
    lassign $entry sram original_net
    set sram_name [$sram getName]
    if {![info exists tree_drivers($original_net)]} {
        set tree_drivers($original_net) [free_tree_drivers $block $original_net]
    }
    set registers($sram_name) [sram_driving_registers $sram_name]
    set clock_pin [$sram findITerm clk]
    $clock_pin connect [[lindex $tree_drivers($original_net) 0 0] getNet]
    lassign [$clock_pin getAvgXY] found x y
    set side [expr {[$sram getOrient] eq "MY" ? 2.0 : -2.0}]
    set location [list [expr {$x / double($dbu) + $side}] [expr {$y / double($dbu)}]]
    set buffer_name [get_full_name [insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $sram_name/clk] \
        -location $location -buffer_name sram_clock -net_name sram_clock]]
    set buffer [$block findInst $buffer_name]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    regexp {g_bank\\?\[([0-9]+)\\?\]} $sram_name -> bank
    set group($sram_name) [sram_channel_group $block $bank]
    if {$group($sram_name) ne "NULL"} {
        $group($sram_name) addInst $buffer
    }
    set tap_buffer($sram_name) [$block findInst [get_full_name [insert_buffer -buffer_cell $tap_buffer_cell \
        -load_pins [get_pins $buffer_name/A] -buffer_name sram_clock_tap -net_name sram_clock_tap]]]
    leave_region $tap_buffer($sram_name)
    lassign [[lindex $tree_drivers($original_net) 0 0] getAvgXY] found dx dy
    $tap_buffer($sram_name) setLocation $dx $dy
    [[$tap_buffer($sram_name) findITerm Y] getNet] setSigType CLOCK
}

# Taps: the likeliest by a first guess of wire delay, and the nets of the
# first two levels, whose long wires the guess prices too low, then the best
# of them as timed once connected. The tap buffer stands beside the pin of
# the tap net nearest the SRAM, so that the branch shares the net's own
# wire: the centre buffer's net reaches into the east arm. On the root's net
# the tap stays beside the root buffer, as five taps at its far end slowed
# the whole tree by 17 ps. A tap wire over 160 um is taken only if there is
# no other: those from the root to the east arm missed extraction by 8 to
# 14 ps in each estimate.
# The search times early arrivals, which update faster than the late ones;
# the late lead is about 1.1 times the early one, the ratio of the derates.
# A tap that leaves the SRAM early can be trimmed by delay buffers, a late
# one only by repeaters, so a late miss counts four times an early one.
# A tap that takes its tree net's slowest pin over 50 ps at the slow corner
# is taken only if there is no other: the five east-arm taps at the far end
# of the centre buffer's net brought it to 60.4 ps once routed, and with 55
# ps here four of them still left 57.4 ps.
set early_lead_aim [expr {$sram_lead_aim * 0.95 / 1.05}]
set tap_net_slew_limit 50.0
proc early_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_min_rise]
}
proc mean_early_arrival {pin_names} {
    set sum 0.0
    foreach pin_name $pin_names {
        set sum [expr {$sum + [early_arrival $pin_name]}]
    }
    return [expr {$sum / [llength $pin_names]}]
}
foreach pass {1 2} {
    estimate_parasitics -placement
    foreach entry $sram_clock_pins {
        lassign $entry sram original_net
        set sram_name [$sram getName]
        set target [expr {[mean_early_arrival $registers($sram_name)] - $early_lead_aim}]
        lassign [[$sram findITerm clk] getAvgXY] found x y
        set guessed {}
        set trunk {}
        set too_long {}
        foreach entry_driver $tree_drivers($original_net) {
            lassign $entry_driver driver depth
            set nearest $driver
            set distance 1e12
            foreach iterm [[$driver getNet] getITerms] {
                if {[string match sram_clock* [[$iterm getInst] getName]] || ($depth == 0 && $iterm ne $driver)} {
                    continue
                }
                lassign [$iterm getAvgXY] found px py
                set pin_distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
                if {$pin_distance < $distance} {
                    set distance $pin_distance
                    set nearest $iterm
                    set spot [list $px $py]
                }
            }
            set arrival [early_arrival [[$nearest getInst] getName]/[[$nearest getMTerm] getName]]
            set guess [expr {$arrival + 2 * $buffer_delay + $wire_delay_per_um * $distance}]
            set candidate [list [expr {abs($guess - $target)}] $driver $distance $spot]
            if {$distance > $longest_tap_wire} {
                lappend too_long $candidate
            } elseif {$depth <= 1} {
                lappend trunk $candidate
            } else {
                lappend guessed $candidate
            }
        }
        set tap_input [$tap_buffer($sram_name) findITerm A]
        set best {}
        set best_miss 1e9
        set timed [concat $trunk [lrange [lsort -real -index 0 $guessed] 0 47]]
        if {[llength $timed] == 0} {
            set timed [lrange [lsort -real -index 0 $too_long] 0 47]
        }
        foreach candidate $timed {
            lassign $candidate miss driver distance spot
            $tap_input disconnect
            $tap_input connect [$driver getNet]
            $tap_buffer($sram_name) setLocation {*}$spot
            replace_cell [$tap_buffer($sram_name) getName] \
                [lindex [tap_buffer_cells $distance] 0]
            estimate_parasitics -placement
            set arrival [early_arrival $sram_name/clk]
            set miss [expr {$arrival <= $target ? ($target - $arrival) * 0.5 : ($arrival - $target) * 2.0}]
            if {[slowest_input_slew [$driver getNet]] > $tap_net_slew_limit} {
                set miss [expr {$miss + 1000.0}]
            }
            if {$miss < $best_miss} {
                set best_miss $miss
                set best $driver
                set best_distance $distance
                set best_spot $spot
            }
        }
        $tap_input disconnect
        $tap_input connect [$best getNet]
        $tap_buffer($sram_name) setLocation {*}$best_spot
        replace_cell [$tap_buffer($sram_name) getName] \
            [lindex [tap_buffer_cells $best_distance] 0]
        set tap_net($sram_name) [[$best getNet] getName]
    }
}

# A tap wire gets repeaters, one for each 80 um, where the tap is still
# late and far from its SRAM, kept only where they bring the SRAM's clock
# earlier, and where the wire's slew at the channel buffer is over 50 ps at
# the slow corner, kept always: a 153 um wire from a root tap had 72 ps.
set repeater_spacing 80.0
set branch_slew_limit 50.0
estimate_parasitics -placement
foreach entry $sram_clock_pins {
    lassign $entry sram original_net
    set sram_name [$sram getName]
    set target [expr {[mean_early_arrival $registers($sram_name)] - $early_lead_aim}]
    set before [early_arrival $sram_name/clk]
    set channel_input [get_pins [[lindex [sram_clock_branch $block $sram_name] 0] getName]/A]
    set slow [expr {[get_property $channel_input slew_max] > $branch_slew_limit}]
    set tap_output [$tap_buffer($sram_name) findITerm Y]
    lassign [$tap_output getAvgXY] found tx ty
    lassign [[$sram findITerm clk] getAvgXY] found x y
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    set count [expr {int($distance / $repeater_spacing)}]
    if {($before <= $target + 4.0 && !$slow) || $count == 0} {
        continue
    }
    set repeaters {}
    for {set step $count} {$step >= 1} {incr step -1} {
        set share [expr {double($step) / ($count + 1)}]
        set location [list [expr {($tx + $share * ($x - $tx)) / $dbu}] [expr {($ty + $share * ($y - $ty)) / $dbu}]]
        set repeater [insert_buffer -buffer_cell $far_tap_buffer_cell -net [get_nets [[$tap_output getNet] getName]] \
            -location $location -buffer_name sram_clock_repeater -net_name sram_clock_repeater]
        set repeater [$block findInst [get_full_name $repeater]]
        leave_region $repeater
        [[$repeater findITerm Y] getNet] setSigType CLOCK
        lappend repeaters $repeater
    }
    estimate_parasitics -placement
    if {!$slow && [early_arrival $sram_name/clk] >= $before} {
        foreach repeater $repeaters {
            set input_net [[$repeater findITerm A] getNet]
            set output_net [[$repeater findITerm Y] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] ne $repeater} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbInst_destroy $repeater
            odb::dbNet_destroy $output_net
        }
        estimate_parasitics -placement
    }
}

# Lead trim on the late arrivals of the fast corner
foreach entry $sram_clock_pins {
    set sram_name [[lindex $entry 0] getName]
    set trimmed_lead($sram_name) [trim_sram_branch $block $sram_name $registers($sram_name) placement $sram_most_delays]
}

# Legalization moved branch cells enough to shift a lead by up to 3 ps.
# The leads are timed again where the cells now stand, and any lead more
# than 1 ps off the aim is trimmed once more without new cells.
detailed_placement
estimate_parasitics -placement
foreach entry $sram_clock_pins {
    set sram_name [[lindex $entry 0] getName]
    if {abs([sram_lead $sram_name $registers($sram_name)] - $sram_lead_aim) > 1.0} {
        trim_sram_branch $block $sram_name $registers($sram_name) placement 0
    }
}

# A trim without new cells cannot slow a branch that has no delay buffer:
# legalization took bank 6's lead in the L from 57.7 to 61.4 ps with none
# standing, and the route measured 61.2 ps, over the 60 ps limit. A lead
# still more than 3 ps off the aim is trimmed once more with new delay
# buffers allowed, and the new cells are legalized.
set sram_lead_band 3.0
set retrimmed 0
foreach entry $sram_clock_pins {
    set sram_name [[lindex $entry 0] getName]
    if {abs([sram_lead $sram_name $registers($sram_name)] - $sram_lead_aim) > $sram_lead_band} {
        set trimmed_lead($sram_name) [trim_sram_branch $block $sram_name $registers($sram_name) placement $sram_most_delays]
        incr retrimmed
    }
}
if {$retrimmed > 0} {
    detailed_placement
    estimate_parasitics -placement
}
set report [open $reports/cts_sram_taps.txt w]
puts $report "fast corner, late arrivals, placement estimates with the extraction rules; lead aimed at $sram_lead_aim ps"
puts $report [format "%-34s %9s %9s %9s %7s %7s %6s  %-20s %-20s %s" sram registers reg_ps sram_ps trimmed lead_ps \
    delays channel_buffer tap_buffer tap_net]
foreach entry $sram_clock_pins {
    set sram_name [[lindex $entry 0] getName]
    set branch [sram_clock_branch $block $sram_name]
    puts $report [format "%-34s %9d %9.1f %9.1f %7.1f %7.1f %6d  %-20s %-20s %s" $sram_name \
        [llength $registers($sram_name)] [mean_fast_arrival $registers($sram_name)] [fast_arrival $sram_name/clk] \
        $trimmed_lead($sram_name) [sram_lead $sram_name $registers($sram_name)] \
        [llength [sram_branch_delays $block $sram_name]] [[[lindex $branch 0] getMaster] getName] \
        [[[lindex $branch end] getMaster] getName] $tap_net($sram_name)]
}
close $report

# Repair would resize the branch's buffers: they stay as built
foreach entry $sram_clock_pins {
    foreach inst [sram_clock_branch $block [[lindex $entry 0] getName]] {
        $inst setDoNotTouch 1
    }
}

# TIMING REPAIR
# Repair goes on with the set-up's own wire values, as before the taps.
# Port budgets follow the tree's mean arrival: the constraints are read
# again now that it stands, after the estimate, since the register that the
# budgets count from is picked on the clock arrivals of that moment.
source $::env(TECH_DIR)/rc.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
estimate_parasitics -placement
read_layout_sdc
# Setup repair below sizes cells across the design, down as well; the
# limits keep it from weakening the drivers of slow nets
source [file join [file dirname [info script]] net_limits.tcl]
repair_design -max_wire_length $signal_max_wire_length
# The stage's first figure comes once its nets are electrically legal. The
# scan re-order above hangs new scan wires on functional outputs, and before
# this repair one of them gave a QN a slew of 568 ps and the stage -59 ps,
# which no placement margin can foresee.
report_stage tree
repair_timing -setup -setup_margin $stage_margin(cts,setup)
# Legalization after the repair moved hold by 0.1 ps in one run, so hold
# repair aims 1 ps over the margin
# With scan_en at 0, as func mode reads it, some cells time faster arcs
# than with it free (FAx1 CI to SN), so hold is repaired in that view too
repair_hold_except_sram_inputs [expr {$stage_margin(cts,hold) + 1}]
release_channel_outsiders cts
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check.rpt
global_connect

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.rpt

write_db $stage_db(cts)
