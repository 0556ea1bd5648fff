# Routed wire length by unit of each net's driver, and for the clock nets
foreach name {WIRE_INPUT WIRE_REPORT TECH_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "wire_by_unit: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl
read_db $::env(WIRE_INPUT)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# UNIT OF A DRIVER
# The first level of the instance path, with a walker's slots, price stage and
# control apart
proc unit_of {inst_name} {
    if {[regexp {^(u_walker_(?:bid|offer))\.(g_slot|u_price)} $inst_name -> walker part]} {
        return [expr {$part eq "g_slot" ? "$walker slots" : "$walker price"}]
    }
    if {[regexp {^g_bank\\?\[} $inst_name]} {
        return banks
    }
    if {[regexp {^([^.]+)\.} $inst_name -> unit]} {
        return $unit
    }
    return top
}

# Buffers and inverters that the layout added sit at the top level: their
# nets count for the unit that drives the first of them
proc source_unit {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set name [$inst getName]
        set unit [unit_of $name]
        if {$unit ne "top" || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            return $unit
        }
        set driver NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
                    return port
                }
            }
        }
        if {$driver eq "NULL"} {
            return top
        }
        set inst $driver
    }
    return top
}

# WIRES
set total 0.0
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
        continue
    }
    set length [expr {[$wire getLength] / $scale}]
    set total [expr {$total + $length}]
    if {[$net getSigType] eq "CLOCK"} {
        set unit clock
    } else {
        set unit port
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set unit [source_unit [$iterm getInst]]
                break
            }
        }
    }
    if {![info exists length_of($unit)]} {
        set length_of($unit) 0.0
    }
    set length_of($unit) [expr {$length_of($unit) + $length}]
}
if {$unrouted > 0} {
    error "wire_by_unit: $unrouted nets with more than one pin have no wire"
}
if {$total == 0.0} {
    error "wire_by_unit: no routed wire in $::env(WIRE_INPUT)"
}

# REPORT
set report [open $::env(WIRE_REPORT) w]
puts $report [format "%-24s %12s %7s" unit length_um share]
foreach unit [lsort [array names length_of]] {
    puts $report [format "%-24s %12.1f %6.1f%%" $unit $length_of($unit) [expr {100.0 * $length_of($unit) / $total}]]
}
puts $report [format "%-24s %12.1f" total $total]
close $report
puts "wire_by_unit: [format %.1f $total] um of routed wire to $::env(WIRE_REPORT)"
