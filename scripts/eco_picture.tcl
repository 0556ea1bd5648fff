foreach name {TECH_DIR PICTURE_DEF PICTURE_CHANGED_NETS PICTURE_SPARES_USED PICTURE_TITLE PICTURE_PNG PICTURE_BLOCK_PNG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_picture: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# The router's database is not readable here, so the layout comes as DEF
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}
proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}
# A name as a pattern of the GUI's select, which takes glob patterns
proc exact {name} {
    return [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name]
}

# CHANGED NETS AND USED SPARES
# Nets whose pins the edit changed: those that had wires in release 2.0 are
# rerouted, the others are new
set nets_by_name [dict create]
foreach net [$block getNets] {
    dict set nets_by_name [plain_name $net] $net
}
set rerouted {}
set created {}
foreach line [read_lines $::env(PICTURE_CHANGED_NETS)] {
    if {[llength $line] != 4} {
        error "eco_picture: unread line in $::env(PICTURE_CHANGED_NETS): $line"
    }
    lassign $line name pins ports had_wires
    if {![dict exists $nets_by_name $name]} {
        error "eco_picture: no net $name in $::env(PICTURE_DEF)"
    }
    if {$had_wires} {
        lappend rerouted $name
    } else {
        lappend created $name
    }
}
set used [dict create]
foreach line [read_lines $::env(PICTURE_SPARES_USED)] {
    if {[llength $line] != 5} {
        error "eco_picture: unread line in $::env(PICTURE_SPARES_USED): $line"
    }
    lassign $line spare master group cell distance
    if {[$block findInst $spare] eq "NULL"} {
        error "eco_picture: no spare $spare in $::env(PICTURE_DEF)"
    }
    dict set used $spare [list $group $cell]
}
if {[llength [concat $rerouted $created]] == 0 || [dict size $used] == 0} {
    error "eco_picture: no changed net or no used spare"
}

# Revision pairs whose tie-high cell drives the bit
set turned {}
foreach inst [$block getInsts] {
    if {[regexp {^u_ahb_regs\.u_revision\.g_bit\[(\d+)\]\.u_tie_high$} [plain_name $inst] -> bit]} {
        set net [[$inst findITerm H] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend turned [list $bit $inst]
        }
    }
}

# AREA
# The bounding box of the changed nets' cells and wire points, with a margin
set box {}
set decoder [odb::new_dbWireDecoder]
proc grow {x0 y0 x1 y1} {
    if {$::box eq ""} {
        set ::box [list $x0 $y0 $x1 $y1]
    } else {
        lassign $::box a b c d
        set ::box [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
    }
}
foreach name [concat $rerouted $created] {
    set net [dict get $nets_by_name $name]
    foreach iterm [$net getITerms] {
        set rect [[$iterm getInst] getBBox]
        grow [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            grow $x $y $x $y
        }
    }
}
lassign [lmap value $box { expr {$value / $dbu} }] change_x0 change_y0 change_x1 change_y1
set margin [expr {max(2.0, 0.1 * max($change_x1 - $change_x0, $change_y1 - $change_y0))}]
set change_x0 [expr {$change_x0 - $margin}]
set change_y0 [expr {$change_y0 - $margin}]
set change_x1 [expr {$change_x1 + $margin}]
set change_y1 [expr {$change_y1 + $margin}]

# The labels and the legend take a column of the picture west of the area
set width_px 1000
set column_px 270
set um_per_px [expr {($change_x1 - $change_x0) / ($width_px - $column_px)}]
set area_x0 [expr {$change_x0 - $column_px * $um_per_px}]
set area_x1 $change_x1
set area_y1 $change_y1
set column_x [expr {$change_x0 - 8 * $um_per_px}]
set step [expr {24 * $um_per_px}]
puts [format "eco_picture: change %.2f %.2f %.2f %.2f um, %d rerouted and %d new nets, %d spares" \
    $change_x0 $change_y0 $change_x1 $change_y1 [llength $rerouted] [llength $created] [dict size $used]]

# LEGEND
set legend [list \
    white "[dict size $used] spares, [llength $turned] revision pair" \
    yellow "used spare" \
    #c040c0 "free spare of the same group" \
    #40ff40 "rerouted net of release 2.0" \
    cyan "net that the patch adds" \
    magenta "revision tie pair" \
    #a0a0a0 "other cells, in outline" \
    #a0a0a0 "other nets: not drawn" \
    #a0a0a0 [format "x %.1f to %.1f um, y %.1f to %.1f um" $change_x0 $change_x1 $change_y0 $change_y1]]
set legend_bottom [expr {$area_y1 - (16 + 20 * [llength $legend] / 2 + 10) * $um_per_px}]

# LEADERS
# A label for each used spare and turned revision pair. The cells of one
# row take a run of label places, the north row the northmost, and in a
# row each cell from west to east takes the free place nearest to the row,
# so that no two leaders of a row cross. The leaders are lines of a marker
# category, which the GUI draws.
set rows [dict create]
dict for {spare use} $used {
    set rect [[$block findInst $spare] getBBox]
    dict lappend rows [$rect yMin] [list [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}] \
        [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}] [lindex $use 1] yellow]
}
foreach pair $turned {
    lassign $pair bit inst
    set rect [$inst getBBox]
    dict lappend rows [$rect yMin] [list [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}] \
        [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}] "ID bit $bit = 1" magenta]
}
set count [tcl::mathop::+ {*}[lmap items [dict values $rows] { llength $items }]]
set centre_y [expr {[tcl::mathop::+ {*}[lmap items [dict values $rows] {
    tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }] }]] / $count}]
set top_y [expr {min($centre_y + $step * ($count - 1) / 2.0, $legend_bottom - $step)}]
set area_y0 [expr {min($change_y0, $top_y - $count * $step)}]
set category [odb::dbMarkerCategory_createOrReplace $block eco_labels]
set labels {}
set place 0
foreach row_y [lsort -integer -decreasing [dict keys $rows]] {
    set items [lsort -real -index 0 [dict get $rows $row_y]]
    set free {}
    foreach item $items {
        lappend free [expr {$top_y - $place * $step}]
        incr place
    }
    foreach item $items {
        lassign $item x y text colour
        set distances [lmap label_y $free { expr {abs($label_y - $y)} }]
        set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        set label_y [lindex $free $nearest]
        set free [lreplace $free $nearest $nearest]
        set marker [odb::dbMarker_create $category]
        $marker addShape [odb::new_Line [odb::new_Point [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] \
            [odb::new_Point [expr {round(($column_x + 3 * $um_per_px) * $dbu)}] [expr {round($label_y * $dbu)}]]]
        lappend labels [list $column_x $label_y $text $colour]
    }
}

# The area of the change, marked on the whole block in the second picture
set block_category [odb::dbMarkerCategory_createOrReplace $block eco_area]
set corners [list [list $change_x0 $change_y0] [list $change_x1 $change_y0] [list $change_x1 $change_y1] \
    [list $change_x0 $change_y1]]
for {set corner 0} {$corner < 4} {incr corner} {
    lassign [lindex $corners $corner] x0 y0
    lassign [lindex $corners [expr {($corner + 1) % 4}]] x1 y1
    set marker [odb::dbMarker_create $block_category]
    $marker addShape [odb::new_Line [odb::new_Point [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]] \
        [odb::new_Point [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]]
}

# The drawing runs in the GUI, which gui::show starts offscreen and closes
proc draw_pictures {} {
    global block dbu rerouted created used turned labels legend category block_category
    global area_x0 area_y0 area_x1 area_y1 change_x0 change_y0 change_x1 change_y1 um_per_px width_px

    # CELLS IN OUTLINE
    # The GUI takes no colour for a layer, so other nets' wires are left out
    # rather than dimmed; other cells are drawn in grey outline
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # HIGHLIGHTS
    # Groups 0 green, 1 yellow, 2 cyan, 3 magenta, 6 purple
    foreach name $rerouted {
        select -type Net -name [exact $name] -highlight 0
    }
    foreach name $created {
        select -type Net -name [exact $name] -highlight 2
    }
    set groups [lsort -unique [lmap use [dict values $used] { lindex $use 0 }]]
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {[dict exists $used $name]} {
            select -type Inst -name [exact $name] -highlight 1
        } elseif {[regexp {^spare_(.+?)_(inv|buf|nand2|nor2|aoi21|oai21|xor2|mux|flop|fabric_flop|tie_high|tie_low)_\d+$} \
                $name -> group kind] && $group in $groups} {
            select -type Inst -name [exact $name] -highlight 6
        }
    }
    foreach pair $turned {
        select -type Inst -name [exact [plain_name [lindex $pair 1]]] -highlight 3
        regsub {u_tie_high$} [plain_name [lindex $pair 1]] u_tie_low low
        select -type Inst -name [exact $low] -highlight 3
    }

    # LABELS AND LEGEND
    foreach label $labels {
        lassign $label x y text colour
        add_label -position [list $x $y] -anchor "right center" -color $colour -size 12 $text
    }
    set legend_x [expr {$area_x0 + 10 * $um_per_px}]
    set legend_y [expr {$area_y1 - 16 * $um_per_px}]
    add_label -position [list $legend_x $legend_y] -anchor "left center" -color white -size 14 \
        "$::env(PICTURE_TITLE), metal only"
    set index 1
    foreach {colour text} $legend {
        add_label -position [list $legend_x [expr {$legend_y - $index * 20 * $um_per_px}]] -anchor "left center" \
            -color $colour -size 12 $text
        incr index
    }
    gui::select_marker_category $category
    save_image -area [list $area_x0 $area_y0 $area_x1 $area_y1] -width $width_px $::env(PICTURE_PNG)

    # WHOLE BLOCK
    # The same highlights over the whole block, with the area marked
    gui::clear_labels
    gui::select_marker_category $block_category
    set die [$block getDieArea]
    add_label -position [list [expr {$change_x1 + 2.0}] [expr {($change_y0 + $change_y1) / 2.0}]] \
        -anchor "left center" -color white -size 12 "area of the ECO picture"
    save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
        -width 600 $::env(PICTURE_BLOCK_PNG)
}
gui::show draw_pictures false
