# SRAM PIN CHANNEL CELLS
# Each pin channel is an exclusive region (flow/floorplan.tcl) named after
# its banks, sram_channel_2_3 for banks 2 and 3. The cells that have a place
# in it serve the inputs of those banks' SRAMs:
#   wrapper      cells of the SRAM wrappers (g_bank[n].u_bank.u_sram.*)
#   register     registers that drive an SRAM input, directly or through
#                buffers and inverters
#   input_buffer buffers and inverters that drive only inputs of the SRAMs
#                and their wrappers, themselves or through more of the kind:
#                synthesis's buffers, the clock branch's channel and delay
#                buffers, hold buffers at the SRAM inputs, and repair's
#                buffers on the wrappers' own nets
#   spare        the channel's own spare group
#   physical     taps, end caps and fillers
# Every other cell is kept out, whichever step made or moved it.

proc channel_banks {name} {
    return [lrange [split $name _] 2 end]
}

# Bank of an SRAM or of a cell of its wrapper, or -1
proc wrapper_bank {inst} {
    if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram\.} [$inst getName] -> bank]} {
        return $bank
    }
    return -1
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc feeds_channel_only {inst banks {depth 0}} {
    if {$depth > 16 || ![is_buffer [$inst getMaster]]} {
        return 0
    }
    set net [driven_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set load [$iterm getInst]
        if {[wrapper_bank $load] in $banks || [feeds_channel_only $load $banks [expr {$depth + 1}]]} {
            continue
        }
        return 0
    }
    return [expr {$loads > 0}]
}

proc drives_channel_sram {inst banks} {
    set nets [list [driven_net $inst]]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock] && [wrapper_bank $load] in $banks} {
                    return 1
                }
                if {[is_buffer [$load getMaster]]} {
                    lappend next [driven_net $load]
                }
            }
        }
        set nets $next
    }
    return 0
}

# Role of a cell in the named channel, or "" for a cell with no place there
proc channel_role {inst channel} {
    set banks [channel_banks $channel]
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        return physical
    }
    if {[string first spare_[string range $channel 5 end]_ [$inst getName]] == 0} {
        return spare
    }
    if {[wrapper_bank $inst] in $banks} {
        return wrapper
    }
    if {[is_flop $master] && [drives_channel_sram $inst $banks]} {
        return register
    }
    if {[feeds_channel_only $inst $banks]} {
        return input_buffer
    }
    return ""
}

# Repair cells are those that the repair commands make, named by the step:
# design repair for slew, load and fanout (load_slew) and for wire length
# (max_length), setup repair's buffers and rebuilt logic (rebuffer, remap)
# and hold repair (hold). Returns the step, or "" for any other cell.
proc repair_origin {inst} {
    if {[regexp {^(load_slew|max_length|rebuffer|remap|hold)\d+$} [$inst getName] -> stem]} {
        return $stem
    }
    return ""
}

# RELEASE AFTER REPAIR
# A cell that repair makes joins the group of the cells it is built beside
# or replaces, so after each repair a channel's group can hold cells that
# serve other logic: a buffer on a net read outside the channel, a hold
# buffer of another path, logic that setup repair rebuilt. They leave the
# group here, and the detailed placement that must follow moves them out of
# the exclusive region, which it keeps free of cells outside the group.
proc release_channel_outsiders {stage} {
    set block [ord::get_db_block]
    set released {}
    foreach group [$block getGroups] {
        if {![string match sram_channel_* [$group getName]]} {
            continue
        }
        foreach inst [$group getInsts] {
            if {[channel_role $inst [$group getName]] eq ""} {
                $group removeInst $inst
                lappend released "[$inst getName] ([$group getName])"
            }
        }
    }
    puts "channel_regions: $stage: [llength $released] cells leave the SRAM pin channels: [join $released {, }]"
    return $released
}
