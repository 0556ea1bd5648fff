# Cells, taps and SRAMs over the outline, for the whole and each quarter.
# The outline comes from the cell's settings: the L or the rectangle.
if {![info exists ::outline]} {
    if {![info exists ::env(LAYOUT_SETTINGS)] || $::env(LAYOUT_SETTINGS) eq ""} {
        error "utilization: environment variable LAYOUT_SETTINGS is not set"
    }
    source $::env(LAYOUT_SETTINGS)
}
if {$::outline ni {l rectangle}} {
    error "utilization: outline $::outline is neither l nor rectangle"
}

# Name of the whole outline's figure in the reports
proc utilization_whole {} {
    return [expr {$::outline eq "l" ? "l_shape" : "rectangle"}]
}

proc utilization_figures {block} {
    if {$::outline eq "rectangle"} {
        return [rectangle_figures $block]
    }
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set llx [$core xMin]
    set lly [$core yMin]
    set urx [$core xMax]
    set ury [$core yMax]
    set midx [expr {($llx + $urx) / 2}]
    set midy [expr {($lly + $ury) / 2}]

    # The die must be the box less its north-east quarter, with its inner
    # corner where the core's quarters meet (the core itself is kept as a box)
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    if {[lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    set inner [list [expr {$midx + $llx - [$die xMin]}] [expr {$midy + $lly - [$die yMin]}]]
    set expected [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
        [list [$die xMax] [lindex $inner 1]] $inner [list [lindex $inner 0] [$die yMax]] \
        [list [$die xMin] [$die yMax]]]
    if {[llength $points] != 6 || [lsort $points] ne [lsort $expected]} {
        error "utilization: the die is not an L with its north-east quarter cut out (corners $points)"
    }

    set quarters [dict create \
        west_arm [list $llx $midy $midx $ury] \
        elbow [list $llx $lly $midx $midy] \
        east_arm [list $midx $lly $urx $midy] \
        ]
    set used [dict create west_arm 0.0 elbow 0.0 east_arm 0.0]
    set unplaced {}
    set placed 0
    set unplaced_area 0.0
    set in_notch {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            lappend unplaced [$inst getName]
            set master [$inst getMaster]
            set unplaced_area [expr {$unplaced_area + double([$master getWidth]) * [$master getHeight]}]
            continue
        }
        if {![$inst isFixed]} {
            incr placed
        }
        set box [$inst getBBox]
        # A global placement may let cells straddle the core's edge; a centre
        # outside the die is a fault at any stage
        if {[$box xCenter] > [lindex $inner 0] && [$box yCenter] > [lindex $inner 1]} {
            lappend in_notch [$inst getName]
        }
        dict for {name quarter} $quarters {
            lassign $quarter qx0 qy0 qx1 qy1
            set dx [expr {min([$box xMax], $qx1) - max([$box xMin], $qx0)}]
            set dy [expr {min([$box yMax], $qy1) - max([$box yMin], $qy0)}]
            if {$dx > 0 && $dy > 0} {
                dict set used $name [expr {[dict get $used $name] + double($dx) * $dy}]
            }
        }
    }
    # Before placement only the figure over the L is known; a design that is
    # partly placed is a fault
    if {[llength $unplaced] > 0 && $placed > 0} {
        error "utilization: [llength $unplaced] instances are not placed, such as [lindex $unplaced 0]"
    }
    if {[llength $in_notch] > 0} {
        error "utilization: [llength $in_notch] instances lie in the notch, such as [lindex $in_notch 0]"
    }

    set quarter_area [expr {double($midx - $llx) * ($midy - $lly)}]
    set figures [dict create]
    set total $unplaced_area
    foreach name {west_arm elbow east_arm} {
        if {[llength $unplaced] == 0} {
            dict set figures $name [expr {100.0 * [dict get $used $name] / $quarter_area}]
        }
        set total [expr {$total + [dict get $used $name]}]
    }
    dict set figures l_shape [expr {100.0 * $total / (3 * $quarter_area)}]
    dict set figures l_area_um2 [expr {3 * $quarter_area / $scale / $scale}]
    dict set figures used_area_um2 [expr {$total / $scale / $scale}]
    return $figures
}

# The rectangle: the die must be a box, and the four quarters of the core
# hold the block
proc rectangle_figures {block} {
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set llx [$core xMin]
    set lly [$core yMin]
    set urx [$core xMax]
    set ury [$core yMax]
    set midx [expr {($llx + $urx) / 2}]
    set midy [expr {($lly + $ury) / 2}]

    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    if {[lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    set expected [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
        [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]
    if {[llength $points] != 4 || [lsort $points] ne [lsort $expected]} {
        error "utilization: the die is not a rectangle (corners $points)"
    }

    set quarters [dict create \
        north_west [list $llx $midy $midx $ury] \
        south_west [list $llx $lly $midx $midy] \
        south_east [list $midx $lly $urx $midy] \
        north_east [list $midx $midy $urx $ury] \
        ]
    set used [dict create north_west 0.0 south_west 0.0 south_east 0.0 north_east 0.0]
    set unplaced {}
    set placed 0
    set unplaced_area 0.0
    set outside {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            lappend unplaced [$inst getName]
            set master [$inst getMaster]
            set unplaced_area [expr {$unplaced_area + double([$master getWidth]) * [$master getHeight]}]
            continue
        }
        if {![$inst isFixed]} {
            incr placed
        }
        set box [$inst getBBox]
        # As on the L, a cell may straddle the core's edge, but its centre
        # must lie inside the die
        if {[$box xCenter] < [$die xMin] || [$box xCenter] > [$die xMax] ||
            [$box yCenter] < [$die yMin] || [$box yCenter] > [$die yMax]} {
            lappend outside [$inst getName]
        }
        dict for {name quarter} $quarters {
            lassign $quarter qx0 qy0 qx1 qy1
            set dx [expr {min([$box xMax], $qx1) - max([$box xMin], $qx0)}]
            set dy [expr {min([$box yMax], $qy1) - max([$box yMin], $qy0)}]
            if {$dx > 0 && $dy > 0} {
                dict set used $name [expr {[dict get $used $name] + double($dx) * $dy}]
            }
        }
    }
    if {[llength $unplaced] > 0 && $placed > 0} {
        error "utilization: [llength $unplaced] instances are not placed, such as [lindex $unplaced 0]"
    }
    if {[llength $outside] > 0} {
        error "utilization: [llength $outside] instances lie outside the die, such as [lindex $outside 0]"
    }

    set figures [dict create]
    set total $unplaced_area
    dict for {name quarter} $quarters {
        lassign $quarter qx0 qy0 qx1 qy1
        if {[llength $unplaced] == 0} {
            dict set figures $name [expr {100.0 * [dict get $used $name] / (double($qx1 - $qx0) * ($qy1 - $qy0))}]
        }
        set total [expr {$total + [dict get $used $name]}]
    }
    set core_area [expr {double($urx - $llx) * ($ury - $lly)}]
    dict set figures rectangle [expr {100.0 * $total / $core_area}]
    dict set figures rectangle_area_um2 [expr {$core_area / $scale / $scale}]
    dict set figures used_area_um2 [expr {$total / $scale / $scale}]
    return $figures
}

# REPORT
# Skipped where another script sources this one for the procedure
if {![info exists ::utilization_as_library]} {
    foreach name {UTILIZATION_INPUT UTILIZATION_REPORT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "utilization: environment variable $name is not set"
        }
    }
    set input $::env(UTILIZATION_INPUT)
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        source $::env(TECH_DIR)/tech.tcl
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $input
    }
    set figures [utilization_figures [ord::get_db_block]]
    if {$outline eq "l"} {
        set names {l_shape west_arm elbow east_arm}
        set area_name l_area_um2
    } else {
        set names {rectangle north_west south_west south_east north_east}
        set area_name rectangle_area_um2
    }
    set report [open $::env(UTILIZATION_REPORT) w]
    foreach name $names {
        if {[dict exists $figures $name]} {
            puts $report [format "utilization_%s_pct %.1f" $name [dict get $figures $name]]
        }
    }
    puts $report [format "%s %.1f" $area_name [dict get $figures $area_name]]
    puts $report [format "used_area_um2 %.1f" [dict get $figures used_area_um2]]
    close $report
    foreach name $names {
        if {[dict exists $figures $name]} {
            puts [format "utilization %s %.1f%%" $name [dict get $figures $name]]
        }
    }
}
