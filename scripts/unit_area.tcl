# Placed standard-cell area by unit, with each unit's centre, and the SRAMs apart
foreach name {AREA_INPUT AREA_REPORT TECH_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "unit_area: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl
read_db $::env(AREA_INPUT)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Units as in the layout picture; cells that the layout added at the top
# level, and taps, fillers and spares, count apart
proc unit_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [regexp {^(TAPCELL|FILLER|PHY_)} $name]} {
        return physical
    }
    if {[string match spare_* $name]} {
        return spare
    }
    if {[regexp {^(u_walker_(?:bid|offer))\.(g_slot|u_price)} $name -> walker part]} {
        return [expr {$part eq "g_slot" ? "$walker.slots" : "$walker.price"}]
    }
    if {[regexp {^g_bank\\?\[} $name]} {
        return banks
    }
    if {[regexp {^(u_def_crossing|u_ahb_regs|u_drop_crossing)\.} $name]} {
        return ahb_and_crossings
    }
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return added_by_layout
}

set total 0.0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        error "unit_area: [$inst getName] is not placed"
    }
    set unit [unit_of $inst]
    set box [$inst getBBox]
    set area [expr {[$box dx] * [$box dy] / $scale / $scale}]
    foreach {key value} [list area $area x [expr {$area * [$box xCenter] / $scale}] y [expr {$area * [$box yCenter] / $scale}]] {
        if {![info exists sum($unit,$key)]} {
            set sum($unit,$key) 0.0
        }
        set sum($unit,$key) [expr {$sum($unit,$key) + $value}]
    }
    set units($unit) 1
}

# REPORT
set report [open $::env(AREA_REPORT) w]
puts $report [format "%-24s %10s %9s %9s" unit area_um2 x_um y_um]
foreach unit [lsort [array names units]] {
    set area $sum($unit,area)
    puts $report [format "%-24s %10.1f %9.1f %9.1f" $unit $area [expr {$sum($unit,x) / $area}] [expr {$sum($unit,y) / $area}]]
}
close $report
puts "unit_area: [llength [array names units]] units to $::env(AREA_REPORT)"
