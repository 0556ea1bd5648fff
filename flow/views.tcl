foreach name {TECH_DIR LAYOUT_DIR VIEWS_DIR VIEWS_THREADS LAYOUT_SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: environment variable $name is not set"
    }
}
set_thread_count $::env(VIEWS_THREADS)
source $::env(TECH_DIR)/tech.tcl
source $::env(LAYOUT_SETTINGS)
set views $::env(VIEWS_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/9_final.odb
set block [ord::get_db_block]

# NETLISTS
# Functional netlist without the physical-only cells, and the full one with supplies
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $views/implied_pricer.v
write_verilog -include_pwr_gnd $views/implied_pricer_pg.v

# ABSTRACT
# The writer blocks every layer in use over the whole block. The OUTLINE
# part below cuts that to the L where there is a notch, and opens the supply
# pins to the chip
write_abstract_lef -bloat_occupied_layers $views/implied_pricer_bounding_box.lef

# SUPPLY PINS
# The chip joins VDD and VSS at the M9 straps, on M9 or by vias from Pad.
# M9 is obstructed around the pin shapes, which needs M9 to hold nothing
# but the supplies, and Pad is not obstructed
set tech [ord::get_db_tech]
set supply_boxes {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_boxes [lsort -integer -index 0 $supply_boxes]
set supply_layers [lsort -unique $supply_layers]
if {[llength $supply_layers] != 1} {
    error "views: the supply pins lie on [llength $supply_layers] layers ($supply_layers), one expected"
}
set strap_layer [lindex $supply_layers 0]
set above_layer [[$tech findLayer $strap_layer] getUpperLayer]
while {$above_layer ne "NULL" && [$above_layer getType] ne "ROUTING"} {
    set above_layer [$above_layer getUpperLayer]
}
set above_layer [expr {$above_layer eq "NULL" ? "" : [$above_layer getName]}]

# Drawn shapes on M9 and Pad by owner
proc add_shape {layer owner} {
    if {$layer eq $::strap_layer || $layer eq $::above_layer} {
        dict lappend ::shapes $layer $owner
    }
}
proc supply_owner {net name} {
    return [expr {[$net getSigType] in {POWER GROUND} ? "supply" : $name}]
}
set shapes {}
foreach net [$block getNets] {
    set owner [supply_owner $net "net [$net getName]"]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                add_shape [[$sbox getTechLayer] getName] $owner
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            foreach box [$via getBoxes] {
                add_shape [[$box getTechLayer] getName] $owner
            }
        }
    }
}
# A via op leaves the decoder on the layer the path goes on to
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set layers {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
        }
    }
    foreach layer [dict keys $layers] {
        add_shape $layer [supply_owner $net "net [$net getName]"]
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_shape [[$box getTechLayer] getName] [supply_owner $bterm "pin [$bterm getName]"]
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[$box getTechLayer] ne "NULL"} {
            add_shape [[$box getTechLayer] getName] "cell $name"
        }
    }
}
set others [lsort -unique [lsearch -all -inline -not [expr {[dict exists $shapes $strap_layer] ? [dict get $shapes $strap_layer] : {}}] supply]]
if {[llength $others] > 0} {
    error "views: shapes on $strap_layer other than the supplies' would lie open beside the pins: [lrange $others 0 9]"
}
# The block draws nothing on Pad, so the abstract leaves Pad unobstructed
if {$above_layer ne "" && [dict exists $shapes $above_layer]} {
    error "views: the block has shapes on $above_layer, which the abstract leaves open: [lrange [lsort -unique [dict get $shapes $above_layer]] 0 9]"
}
puts "views: [llength $supply_boxes] supply pin shapes on $strap_layer, [llength [dict get $shapes $strap_layer]] supply shapes and no other shape on $strap_layer, none on $above_layer"

# OUTLINE
# The writer gives the bounding box. On the L the north-east notch is taken
# out of every obstruction, so the notch stays free for the decoder's cells
# and wires; the rectangle keeps the box. The outline is added on the
# OVERLAP layer and goes last: OpenROAD's reader drops the rest of an OBS
# section after a layer that the technology lacks, and the kit's technology
# LEF has no OVERLAP layer.
set scale [$block getDbUnitsPerMicron]
set outline_points [lmap point [[$block getDieAreaPolygon] getPoints] {
    lmap coordinate $point {expr {$coordinate / double($scale)}}
}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($scale)}]
set die_bottom [expr {[$die yMin] / double($scale)}]
set die_right [expr {[$die xMax] / double($scale)}]
set die_top [expr {[$die yMax] / double($scale)}]
set notch {}
foreach point $outline_points {
    lassign $point x y
    if {$x > $die_left && $x < $die_right && $y > $die_bottom && $y < $die_top} {
        lappend notch $point
    }
}
switch $outline {
    l {
        if {[llength $outline_points] != 6 || [llength $notch] != 1 || [list $die_right $die_top] in $outline_points} {
            error "views: the die is not an L with its north-east quarter notched out: $outline_points"
        }
        lassign [lindex $notch 0] notch_left notch_bottom
    }
    rectangle {
        # The database closes a rectangle's polygon with its first point
        if {[llength $outline_points] == 5 && [lindex $outline_points 0] eq [lindex $outline_points end]} {
            set outline_points [lrange $outline_points 0 end-1]
        }
        set corners [list [list $die_left $die_bottom] [list $die_left $die_top] [list $die_right $die_top] [list $die_right $die_bottom]]
        if {[llength $outline_points] != 4 || [lsort $outline_points] ne [lsort $corners]} {
            error "views: the die is not a rectangle: $outline_points"
        }
        # No notch: a corner at the die's north-east corner clips nothing
        set notch_left $die_right
        set notch_bottom $die_top
    }
    default {
        error "views: outline $outline is neither l nor rectangle"
    }
}

# Parts of a rectangle outside the notch: below it, and left of it
proc outside_notch {left bottom right top} {
    set parts {}
    if {$right <= $::notch_left || $top <= $::notch_bottom} {
        return [list [list $left $bottom $right $top]]
    }
    if {$bottom < $::notch_bottom} {
        lappend parts [list $left $bottom $right $::notch_bottom]
    }
    if {$left < $::notch_left} {
        lappend parts [list $left [expr {max($bottom, $::notch_bottom)}] $::notch_left $top]
    }
    return $parts
}

# Parts of a rectangle in dbu off the supply pin shapes
proc off_supply_pins {left bottom right top} {
    set parts [list [list $left $bottom $right $top]]
    foreach pin $::supply_boxes {
        lassign $pin pin_left pin_bottom pin_right pin_top
        set remaining {}
        foreach part $parts {
            lassign $part left bottom right top
            if {$pin_right <= $left || $pin_left >= $right || $pin_top <= $bottom || $pin_bottom >= $top} {
                lappend remaining $part
                continue
            }
            if {$pin_left > $left} {
                lappend remaining [list $left $bottom $pin_left $top]
            }
            if {$pin_right < $right} {
                lappend remaining [list $pin_right $bottom $right $top]
            }
            set middle_left [expr {max($left, $pin_left)}]
            set middle_right [expr {min($right, $pin_right)}]
            if {$pin_bottom > $bottom} {
                lappend remaining [list $middle_left $bottom $middle_right $pin_bottom]
            }
            if {$pin_top < $top} {
                lappend remaining [list $middle_left $pin_top $middle_right $top]
            }
        }
        set parts $remaining
    }
    return $parts
}

set file [open $views/implied_pricer_bounding_box.lef]
set lines [split [read $file] \n]
close $file
set shaped {}
set in_obstructions 0
set layer ""
set clipped 0
set strap_parts 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    }
    if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
        lappend shaped "    LAYER OVERLAP ;"
        lappend shaped "     POLYGON [join [lmap point $outline_points {format {%g %g} {*}$point}]] ;"
    }
    if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer eq $above_layer} {
        continue
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]} {
        incr clipped
        if {$layer eq $above_layer} {
            incr dropped
            continue
        }
        foreach part [outside_notch $left $bottom $right $top] {
            set pieces [list $part]
            if {$layer eq $strap_layer} {
                set dbu_part [lmap value $part {expr {round($value * $scale)}}]
                set pieces [lmap piece [off_supply_pins {*}$dbu_part] {
                    lmap value $piece {expr {$value / double($scale)}}
                }]
                incr strap_parts [llength $pieces]
            }
            foreach piece [lsort -real -index 0 [lsort -real -index 1 $pieces]] {
                lappend shaped "${indent}RECT  [join [lmap value $piece {format %g $value}]] ;"
            }
        }
        continue
    }
    lappend shaped $line
}
if {$clipped == 0} {
    error "views: no obstruction found in the abstract"
}
if {$strap_parts == 0} {
    error "views: no obstruction on $strap_layer in the abstract"
}
set file [open $views/implied_pricer.lef w]
puts -nonewline $file [join $shaped \n]
close $file
file delete $views/implied_pricer_bounding_box.lef
if {$outline eq "l"} {
    puts "views: abstract with the L outline, $clipped obstructions clipped to the notch at ($notch_left, $notch_bottom)"
} else {
    puts "views: abstract with the rectangle outline, $clipped obstructions over the die ($die_right x $die_top)"
}
puts "views: $strap_parts obstructions on $strap_layer around the supply pins, $dropped on $above_layer left out"
