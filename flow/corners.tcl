# Databases of the stages after placement
set stage_db(cts)          $layout_dir/6_cts.odb
set stage_db(global_route) $layout_dir/7_groute.odb
set stage_db(detail_route) $layout_dir/8_route.odb
set stage_db(final)        $layout_dir/9_final.odb

# From the clock tree on, setup is timed at the slow corner and hold at the
# fast one in the same session, so that hold repair sees the fast libraries
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    set_dont_use $::dont_use
}

proc read_stage_corners {stage} {
    read_corner_libraries
    read_db $::stage_db($stage)
    set ::clock_tree_built [expr {$stage ne "place"}]
    read_layout_sdc
    source $::env(TECH_DIR)/rc.tcl
    set_wire_rc -clock -layer M5
}

# Stage figures in reports/timing_STAGE.txt: setup at the slow corner, hold
# at the fast one, first as repaired (scan_en free), then as the functional
# mode reads them (scan_en at 0)
proc report_stage {stage} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set figures {}
    foreach view {layout func} {
        if {$view eq "func"} {
            set_case_analysis 0 [get_ports scan_en]
        }
        lappend figures $view [format "wns %.1f tns %.1f hold %.1f" \
            [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    }
    unset_case_analysis [get_ports scan_en]
    set report [open $::layout_dir/reports/timing_$stage.txt w]
    puts $report [format "%-13s cells %6d area_um2 %8.1f  layout: %s  func: %s" $stage $cells $area \
        [dict get $figures layout] [dict get $figures func]]
    close $report
}

# SRAM CLOCK LEAD
# The lead of an SRAM is the mean clock arrival of the registers that drive
# its inputs less its own, on the late arrivals of the fast corner, as the
# clock report reads it on the routed layout. The aim is the centre of the
# 40 to 60 ps window.
set sram_lead_aim 50.0

proc fast_arrival {pin_name} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin_name]
    if {![regexp {\(clk_core \^\) r [^:]+:([-0-9.]+)} $text -> arrival]} {
        error "no fast-corner arrival of clk_core at $pin_name"
    }
    return $arrival
}

proc mean_fast_arrival {pin_names} {
    set sum 0.0
    foreach pin_name $pin_names {
        set sum [expr {$sum + [fast_arrival $pin_name]}]
    }
    return [expr {$sum / [llength $pin_names]}]
}

# Clock pins of the registers that drive an SRAM's inputs
proc sram_driving_registers {sram_name} {
    set inputs [get_pins -of_objects [get_cells $sram_name] -filter {direction == input && name != clk}]
    set clock_pins {}
    foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            lappend clock_pins [get_full_name $cell]/CLK
        }
    }
    return $clock_pins
}

proc sram_lead {sram_name clock_pins} {
    return [expr {[mean_fast_arrival $clock_pins] - [fast_arrival $sram_name/clk]}]
}

# Buffers from the SRAM's clock pin back to the tree: delay buffers, the
# channel buffer, repeaters, the tap buffer
proc sram_clock_branch {block sram_name} {
    set branch {}
    set iterm [[$block findInst $sram_name] findITerm clk]
    while {1} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || ![string match sram_clock* [[$driver getInst] getName]]} {
            return $branch
        }
        lappend branch [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
}

# The channel buffer, and with it, where named, the tap buffer take the
# clock buffer size that brings the lead closest to the aim; returns the
# lead. The channel buffer drives the SRAM alone, so the registers' mean
# stays while it is sized. The tap buffer loads a tree net, and is only
# made stronger: a weak one on a long wire was priced 18 ps slow against
# extraction.
proc size_sram_branch {block sram_name clock_pins estimate buffers} {
    set branch [sram_clock_branch $block $sram_name]
    set register_mean [mean_fast_arrival $clock_pins]
    foreach which $buffers {
        set cells $::clock_buffers
        if {$which eq "tap"} {
            set inst [lindex $branch end]
            set cells [lrange $cells [lsearch $cells [[$inst getMaster] getName]] end]
        } else {
            foreach inst $branch {
                if {![string match sram_clock_delay* [$inst getName]]} {
                    break
                }
            }
        }
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set best_cell [[$inst getMaster] getName]
        set best_miss 1e9
        foreach cell $cells {
            replace_cell [$inst getName] $cell
            estimate_parasitics -$estimate
            if {$which eq "tap"} {
                set register_mean [mean_fast_arrival $clock_pins]
            }
            set miss [expr {abs($register_mean - [fast_arrival $sram_name/clk] - $::sram_lead_aim)}]
            if {$miss < $best_miss} {
                set best_miss $miss
                set best_cell $cell
            }
        }
        replace_cell [$inst getName] $best_cell
        $inst setDoNotTouch $touch
    }
    estimate_parasitics -$estimate
    return [sram_lead $sram_name $clock_pins]
}

# Delay buffer next to the SRAM's pin, in the channel buffer's region
proc add_sram_delay {block sram_name} {
    set region [[lindex [sram_clock_branch $block $sram_name] 0] getGroup]
    set delay [insert_buffer -buffer_cell [lindex $::clock_buffers 0] -load_pins [get_pins $sram_name/clk] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay]
    set delay [$block findInst [get_full_name $delay]]
    [[$delay findITerm Y] getNet] setSigType CLOCK
    if {$region ne "NULL" && [$delay getGroup] eq "NULL"} {
        $region addInst $delay
    }
    $delay setDoNotTouch 1
}

proc remove_sram_delay {block sram_name} {
    set delay [lindex [sram_clock_branch $block $sram_name] 0]
    set pin_net [[$delay findITerm Y] getNet]
    set feed_net [[$delay findITerm A] getNet]
    set load [[$block findInst $sram_name] findITerm clk]
    $delay setDoNotTouch 0
    [$delay findITerm A] disconnect
    $load disconnect
    $load connect $feed_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $pin_net
}

# LEAD TRIM
# One delay buffer before the SRAM's pin moves the lead by more than the
# sizes of the channel buffer do, so each count of delay buffers, from none
# up, gets its best channel size, until the lead falls below the aim; the
# count and size closest to the aim are kept. Without delay buffers the
# tap buffer is sized too. Returns the delay count and the lead.
proc trim_sram_lead {block sram_name clock_pins estimate} {
    while {[string match sram_clock_delay* [[lindex [sram_clock_branch $block $sram_name] 0] getName]]} {
        remove_sram_delay $block $sram_name
    }
    set trials {}
    set delays 0
    while {1} {
        set lead [size_sram_branch $block $sram_name $clock_pins $estimate channel]
        if {$delays == 0 && $lead < $::sram_lead_aim} {
            set lead [size_sram_branch $block $sram_name $clock_pins $estimate {tap channel}]
        }
        set branch [sram_clock_branch $block $sram_name]
        lappend trials [list [expr {abs($lead - $::sram_lead_aim)}] $delays \
            [[[lindex $branch $delays] getMaster] getName]]
        if {$lead <= $::sram_lead_aim || $delays == 3} {
            break
        }
        add_sram_delay $block $sram_name
        incr delays
    }
    lassign [lindex [lsort -real -index 0 $trials] 0] miss best_delays channel_cell
    while {$delays > $best_delays} {
        remove_sram_delay $block $sram_name
        incr delays -1
    }
    set channel_buffer [lindex [sram_clock_branch $block $sram_name] $delays]
    set touch [$channel_buffer isDoNotTouch]
    $channel_buffer setDoNotTouch 0
    replace_cell [$channel_buffer getName] $channel_cell
    $channel_buffer setDoNotTouch $touch
    estimate_parasitics -$estimate
    return [list $delays [sram_lead $sram_name $clock_pins]]
}
