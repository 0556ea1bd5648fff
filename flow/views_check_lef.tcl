foreach name {TECH_DIR LAYOUT_DIR VIEWS_DIR LAYOUT_SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl
source $::env(LAYOUT_SETTINGS)
set views $::env(VIEWS_DIR)
# The hand-off's cell name; the ECO's views keep the layout's
set cell implied_pricer
if {[info exists ::env(VIEWS_CELL)] && $::env(VIEWS_CELL) ne ""} {
    set cell $::env(VIEWS_CELL)
}
if {$outline ni {l rectangle}} {
    error "views: outline $outline is neither l nor rectangle"
}
set failed 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failed
}

# PORTS OF THE NETLIST
# The hand-off netlist on the kit's cells, read in a fresh session
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $views/$cell.v
link_design $cell
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}

# ABSTRACT
read_lef $views/$cell.lef
set abstract NULL
foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $cell]
    if {$master ne "NULL"} {
        set abstract $master
    }
}
if {$abstract eq "NULL"} {
    fail "no macro $cell in [file tail $views/$cell.lef]"
    exit 1
}

# Signal pins equal the ports, with their directions; the supplies come on top
set pins {}
foreach mterm [$abstract getMTerms] {
    set name [$mterm getName]
    switch [$mterm getSigType] {
        POWER - GROUND {
            dict set supplies $name [$mterm getSigType]
        }
        default {
            dict set pins $name [$mterm getIoType]
            if {![dict exists $ports $name]} {
                fail "pin $name is no port of the netlist"
            } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
                fail "pin $name is [$mterm getIoType] in the abstract, [dict get $ports $name] in the netlist"
            }
        }
    }
}
foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
        fail "port $name has no pin in the abstract"
    }
}
if {![info exists supplies] || [lsort [dict values $supplies]] ne {GROUND POWER}} {
    fail "the abstract needs one power and one ground pin"
}

# OUTLINE
# The layout's die, as its DEF states it, is the reference for the outline
set file [open $::env(LAYOUT_DIR)/9_final.def]
while {[gets $file line] >= 0 && ![regexp {^DIEAREA (.*);} $line -> die_text]} {}
close $file
if {![info exists die_text]} {
    fail "no DIEAREA in the layout's DEF"
    exit 1
}
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set die [regsub -all {[()]} $die_text ""]
set xs {}
set ys {}
foreach {x y} $die {
    lappend xs $x
    lappend ys $y
}
set die_right [tcl::mathfunc::max {*}$xs]
set die_top [tcl::mathfunc::max {*}$ys]
if {$outline eq "l"} {
    set notch_left [lindex [lsort -integer [lsearch -all -inline -not $xs $die_right]] end]
    set notch_bottom [lindex [lsort -integer [lsearch -all -inline -not $ys $die_top]] end]
} else {
    # The rectangle's corner: no notch, so nothing lies beyond it
    set notch_left $die_right
    set notch_bottom $die_top
    if {[tcl::mathfunc::min {*}$xs] != 0 || [tcl::mathfunc::min {*}$ys] != 0 ||
        [llength [lsort -unique $xs]] != 2 || [llength [lsort -unique $ys]] != 2} {
        fail "the layout's die is not a rectangle from the origin: $die"
    }
}
if {[$abstract getWidth] != $die_right || [$abstract getHeight] != $die_top} {
    fail "abstract size [$abstract getWidth] x [$abstract getHeight] against the die $die_right x $die_top"
}

# Supply pin shapes by layer
set supply_area {}
set supply_shapes {}
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            lappend supply_shapes [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict incr supply_area [$layer getName] [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        }
    }
}

# Obstructions stay out of the notch and cover the rest of the die on each
# layer, less the supply pin shapes
set covered {}
foreach box [$abstract getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom} {
        fail "obstruction on $layer reaches into the notch: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    dict incr covered $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set outline_area [expr {$die_right * $die_top - ($die_right - $notch_left) * ($die_top - $notch_bottom)}]
set outline_name [dict get {l "the L's" rectangle "the rectangle's"} $outline]
dict for {layer area} $covered {
    set open [expr {[dict exists $supply_area $layer] ? [dict get $supply_area $layer] : 0}]
    if {$area != $outline_area - $open} {
        fail "obstructions on $layer cover $area of $outline_name $outline_area dbu2, less $open of supply pins"
    }
}

# The areas above add up to the outline's only if no obstruction lies
# outside the die and none of a layer overlaps another
set boxes_by_layer {}
foreach box [$abstract getObstructions] {
    set layer [[$box getTechLayer] getName]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_right || [$box yMax] > $die_top} {
        fail "obstruction on $layer lies outside the die: $rect"
    }
    dict lappend boxes_by_layer $layer $rect
}
dict for {layer rects} $boxes_by_layer {
    set rects [lsort -integer -index 0 $rects]
    for {set i 0} {$i < [llength $rects]} {incr i} {
        lassign [lindex $rects $i] left bottom right top
        for {set j [expr {$i + 1}]} {$j < [llength $rects]} {incr j} {
            lassign [lindex $rects $j] other_left other_bottom other_right other_top
            if {$other_left >= $right} {
                break
            }
            if {$other_bottom < $top && $other_top > $bottom} {
                fail "obstructions on $layer overlap: [lindex $rects $i] and [lindex $rects $j]"
            }
        }
    }
}
if {[dict size $covered] == 0} {
    fail "the abstract has no obstruction"
}

# SUPPLY PINS
# The chip reaches each supply pin shape on its own layer or by a via from
# the routing layer above, so no obstruction on those three layers may
# overlap it
set reachable 0
set pin_layers {}
foreach shape $supply_shapes {
    lassign $shape name layer left bottom right top
    dict set pin_layers [$layer getName] 1
    set layers [list [$layer getName]]
    set upper [$layer getUpperLayer]
    while {$upper ne "NULL"} {
        lappend layers [$upper getName]
        if {[$upper getType] eq "ROUTING"} {
            break
        }
        set upper [$upper getUpperLayer]
    }
    set blocked 0
    foreach box [$abstract getObstructions] {
        if {[[$box getTechLayer] getName] ni $layers} {
            continue
        }
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            fail "supply pin $name ($left $bottom $right $top) on [$layer getName] lies under an obstruction on\
                [[$box getTechLayer] getName]: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            set blocked 1
        }
    }
    if {!$blocked} {
        incr reachable
    }
}
if {[llength $supply_shapes] == 0} {
    fail "the abstract has no supply pin shape"
}

# Every routing layer up to the supply pins' is obstructed
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $covered [$layer getName]]} {
        fail "routing layer [$layer getName] has no obstruction"
    }
    if {[dict exists $pin_layers [$layer getName]]} {
        break
    }
}

# The kit's technology LEF has no OVERLAP layer, so the reader drops the
# outline polygon with a warning; it is compared here as text
set file [open $views/$cell.lef]
set text [read $file]
close $file
if {![regexp {LAYER OVERLAP ;\s*POLYGON([^;]*);} $text -> polygon]} {
    fail "no OVERLAP polygon in the abstract"
} elseif {$outline eq "l"} {
    if {[lmap value $polygon {expr {round($value * $scale)}}] ne [lmap value $die {expr {int($value)}}]} {
        fail "OVERLAP polygon $polygon differs from the die $die"
    }
} else {
    set corners {}
    foreach {x y} [lmap value $polygon {expr {round($value * $scale)}}] {
        lappend corners [list $x $y]
    }
    if {[lsort $corners] ne [lsort [list {0 0} [list 0 $die_top] [list $die_right $die_top] [list $die_right 0]]]} {
        fail "OVERLAP polygon $polygon is not the die's rectangle 0 0 to [expr {$die_right / double($scale)}]\
            [expr {$die_top / double($scale)}]"
    }
}

# The rectangle takes no more silicon than the L: its die area from the
# abstract's size against the specification's limit in the locked limits
if {$outline eq "rectangle"} {
    if {![info exists ::env(VIEWS_LIMITS)] || $::env(VIEWS_LIMITS) eq ""} {
        error "views: environment variable VIEWS_LIMITS is not set"
    }
    set file [open $::env(VIEWS_LIMITS)]
    set limits [read $file]
    close $file
    if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> area_limit]} {
        fail "no die_area_um2 limit in [file tail $::env(VIEWS_LIMITS)]"
        set area_limit 0
    }
    set abstract_area [expr {[$abstract getWidth] * [$abstract getHeight] / double($scale * $scale)}]
    if {$abstract_area > $area_limit} {
        fail [format "die area %.1f um2 of the abstract is over the limit of %.1f um2" $abstract_area $area_limit]
    }
}

# Pin shapes lie inside the L
foreach mterm [$abstract getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom} {
                fail "pin [$mterm getName] has a shape in the notch"
            }
        }
    }
}

# PIN SIDES
# On the rectangle each signal pin lies on the edge that its prefix names:
# the decoder's updates on the east, the prices on the south, and the bus,
# clocks, resets and scan on the west
set sides {upd east imp south ahb west clk west rst west scan west}
set side_count {}
if {$outline eq "rectangle"} {
    foreach mterm [$abstract getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set prefix [lindex [split $name _] 0]
        if {![dict exists $sides $prefix]} {
            fail "pin $name has a prefix with no side"
            continue
        }
        set side [dict get $sides $prefix]
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                set on_edge [dict get [dict create \
                    east [expr {[$box xMax] == $die_right}] \
                    south [expr {[$box yMin] == 0}] \
                    west [expr {[$box xMin] == 0}]] $side]
                if {!$on_edge} {
                    fail "pin $name lies off the $side edge: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
        if {$shapes == 0} {
            fail "pin $name has no shape"
        }
        dict incr side_count $side
    }
}

set signal_count [dict size $pins]
if {$outline eq "l"} {
    puts [format "views_check_lef: %d signal pins against %d ports, %d layers obstructed over the L, notch from (%.3f, %.3f)" \
        $signal_count [dict size $ports] [dict size $covered] [expr {$notch_left / double($scale)}] \
        [expr {$notch_bottom / double($scale)}]]
} else {
    puts [format "views_check_lef: %d signal pins against %d ports, %d layers obstructed over the rectangle %.3f x %.3f" \
        $signal_count [dict size $ports] [dict size $covered] [expr {$die_right / double($scale)}] \
        [expr {$die_top / double($scale)}]]
    puts [format "views_check_lef: die area %.1f um2 against %.1f um2; pins by side: %s" \
        $abstract_area $area_limit [join [lmap {side count} $side_count {list $side $count}] {, }]]
}
puts [format "views_check_lef: %d of %d supply pin shapes on %s clear of obstructions on their layer and the two above" \
    $reachable [llength $supply_shapes] [join [dict keys $pin_layers] {, }]]
if {$failed} {
    puts "views_check_lef: FAIL ($failed)"
    exit 1
}
puts "views_check_lef: pass"
