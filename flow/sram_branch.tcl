# SRAM CLOCK BRANCH TRIM
# An SRAM's branch runs from its tap buffer on a tree net, over the tap wire
# and any repeaters, through its delay buffers to the channel buffer beside
# the SRAM's clock pin. The channel buffer always drives the pin: the
# smallest clock buffer into the pin's 25 fF had 84 ps of slew at its output
# at the slow corner, so the channel buffer takes the three largest sizes,
# and delay buffers stand before it in the channel.
set sram_channel_cells [lrange $clock_buffers 2 end]
set sram_delay_cell [lindex $clock_buffers 0]
set sram_most_delays 4

# Tap buffer sizes by the length of the tap wire. Over 100 um only the
# strongest: the set-up's estimate, which the repairs use, priced bank 0's
# 142 um wire behind the next size 4 ps slower than the extraction rules
# did, and global route's hold repair put four buffers at its inputs.
set far_tap_buffer_cell [lindex $clock_buffers 3]
set far_tap_distance 60.0
set long_tap_distance 100.0

proc tap_buffer_cells {distance} {
    if {$distance > $::long_tap_distance} {
        return [lrange $::clock_buffers end end]
    }
    if {$distance > $::far_tap_distance} {
        return [lrange $::clock_buffers [lsearch $::clock_buffers $::far_tap_buffer_cell] end]
    }
    return $::clock_buffers
}

proc sram_branch_delays {block sram_name} {
    return [lsearch -all -inline -glob [lmap inst [sram_clock_branch $block $sram_name] {$inst getName}] sram_clock_delay*]
}

proc resize_branch_cell {inst cell} {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $cell
    $inst setDoNotTouch $touch
}

# A delay buffer on the channel buffer's spot and in its region; returns it
proc add_sram_branch_delay {block sram_name} {
    set channel [lindex [sram_clock_branch $block $sram_name] 0]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$channel getLocation] x y
    set touch [$channel isDoNotTouch]
    $channel setDoNotTouch 0
    set delay [insert_buffer -buffer_cell $::sram_delay_cell -load_pins [get_pins [$channel getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay]
    $channel setDoNotTouch $touch
    set delay [$block findInst [get_full_name $delay]]
    [[$delay findITerm Y] getNet] setSigType CLOCK
    set region [$channel getGroup]
    if {$region ne "NULL" && [$delay getGroup] eq "NULL"} {
        $region addInst $delay
    }
    $delay setDoNotTouch 1
    return $delay
}

# The delay buffer next to the channel buffer leaves the branch. It is
# first only bypassed, so that a trial can put it back where it stands.
proc bypass_sram_branch_delay {block sram_name} {
    set channel [lindex [sram_clock_branch $block $sram_name] 0]
    set input [$channel findITerm A]
    set delay [[net_driver [$input getNet]] getInst]
    set touch [$channel isDoNotTouch]
    $channel setDoNotTouch 0
    $input disconnect
    $input connect [[$delay findITerm A] getNet]
    $channel setDoNotTouch $touch
    return $delay
}

proc restore_sram_branch_delay {block sram_name delay} {
    set channel [lindex [sram_clock_branch $block $sram_name] 0]
    set input [$channel findITerm A]
    set touch [$channel isDoNotTouch]
    $channel setDoNotTouch 0
    $input disconnect
    $input connect [[$delay findITerm Y] getNet]
    $channel setDoNotTouch $touch
}

proc remove_sram_branch_delay {delay} {
    set output_net [[$delay findITerm Y] getNet]
    $delay setDoNotTouch 0
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
}

# LEAD TRIM
# Every count of delay buffers, from none up, is timed with every size of
# the channel buffer and of the tap buffer, and with every clock buffer size
# for the delay buffer next to the channel buffer, and the closest to the
# aim is kept; counts stop once every size leaves the SRAM late. With the
# smallest size alone, one delay buffer took the L's bank 6 from 61.4 to
# 51.4 ps at the tree stage, and the stage's hold on that SRAM's inputs
# then came to +10.3 ps, under its 12 ps margin; the five sizes of that
# delay buffer gave 51.4 to 58.6 ps there, in steps of 1.4 to 4.0 ps. Standing delay
# buffers are first only bypassed, so that each count puts them back where
# they stand. Up to new_delays more are added: none at global route, where
# a new cell could not be timed where legalization will put it. The tap
# buffer takes the sizes that its wire's length allows. Returns the lead.
proc trim_sram_branch {block sram_name clock_pins estimate new_delays} {
    set branch [sram_clock_branch $block $sram_name]
    set channel [lindex $branch 0]
    set tap [lindex $branch end]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$tap findITerm Y] getAvgXY] found tx ty
    lassign [[[lindex $branch end-1] findITerm A] getAvgXY] found wx wy
    set tap_cells [tap_buffer_cells [expr {(abs($tx - $wx) + abs($ty - $wy)) / double($dbu)}]]
    set bypassed {}
    while {[llength [sram_branch_delays $block $sram_name]] > 0} {
        lappend bypassed [bypass_sram_branch_delay $block $sram_name]
    }
    set standing [llength $bypassed]
    set trials {}
    for {set delays 0} {$delays <= $standing + $new_delays && $delays <= $::sram_most_delays} {incr delays} {
        if {$delays > 0 && $delays <= $standing} {
            restore_sram_branch_delay $block $sram_name [lindex $bypassed end]
            set bypassed [lrange $bypassed 0 end-1]
        } elseif {$delays > $standing} {
            add_sram_branch_delay $block $sram_name
        }
        set latest -1e9
        set delay_cells none
        if {$delays > 0} {
            set adjacent [[net_driver [[$channel findITerm A] getNet]] getInst]
            set adjacent_cell [[$adjacent getMaster] getName]
            set delay_cells $::clock_buffers
        }
        foreach delay_cell $delay_cells {
            if {$delays > 0} {
                resize_branch_cell $adjacent $delay_cell
            }
            foreach tap_cell $tap_cells {
                resize_branch_cell $tap $tap_cell
                foreach channel_cell $::sram_channel_cells {
                    resize_branch_cell $channel $channel_cell
                    estimate_parasitics -$estimate
                    set lead [sram_lead $sram_name $clock_pins]
                    lappend trials [list [expr {abs($lead - $::sram_lead_aim)}] $delays $tap_cell $channel_cell $delay_cell]
                    set latest [expr {max($latest, $lead)}]
                }
            }
        }
        # The delay buffer goes back to its size, as it stands upstream
        # of the next count's
        if {$delays > 0} {
            resize_branch_cell $adjacent $adjacent_cell
        }
        if {$latest < $::sram_lead_aim} {
            break
        }
    }
    foreach delay $bypassed {
        remove_sram_branch_delay $delay
    }
    lassign [lindex [lsort -real -index 0 $trials] 0] miss best_delays tap_cell channel_cell delay_cell
    while {[llength [sram_branch_delays $block $sram_name]] > $best_delays} {
        remove_sram_branch_delay [bypass_sram_branch_delay $block $sram_name]
    }
    if {$best_delays > 0} {
        resize_branch_cell [[net_driver [[$channel findITerm A] getNet]] getInst] $delay_cell
    }
    resize_branch_cell $tap $tap_cell
    resize_branch_cell $channel $channel_cell
    estimate_parasitics -$estimate
    return [sram_lead $sram_name $clock_pins]
}

# HOLD REPAIR OUTSIDE THE SRAM INPUTS
# Hold at an SRAM's inputs is set by its clock lead, which each stage trims
# on estimates with the kit's extraction rules, while repair prices wires
# with the set-up's own values. Those put bank 7's lead at 42.4 ps against
# the rules' 46.4, and the tree stage's repair put 24 hold buffers at its
# inputs for a lead that the routed layout measured at 53.9 ps. So hold
# repair leaves the SRAM inputs out: their hold checks are set aside while
# it runs (with scan_en free and at 0, as func mode reads it) and timed
# again after, and sign-off judges them on the extracted layout. Holding
# only the nets at the pins was not enough: repair then put its buffers one
# gate back, on the registers' outputs.
proc repair_hold_except_sram_inputs {hold_margin} {
    set sram_inputs [get_pins -of_objects [get_cells -filter {ref_name == fakeram7_128x64} *] \
        -filter {direction == input && name != clk}]
    set_false_path -hold -to $sram_inputs
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -hold -to $sram_inputs
    set worst 1e30
    foreach pin $sram_inputs {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    if {[llength $sram_inputs] == 0 || $worst > 1e20} {
        error "sram_branch: SRAM input hold is not timed after hold repair"
    }
    puts "sram_branch: hold at [llength $sram_inputs] SRAM inputs left to the later stages, worst [format %.1f $worst] ps"
}
