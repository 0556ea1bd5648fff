foreach name {TECH_DIR PICTURE_DEF PICTURE_PNG CONGESTION_PNG LAYOUT_SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "layout_picture: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl
source $::env(LAYOUT_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# The router's database is not readable here, so the layout comes as DEF
read_def $::env(PICTURE_DEF)

# The drawing runs in the GUI, which gui::show starts offscreen and closes
proc draw_pictures {} {
    global signal_layers clock_layers outline
    # PLACEMENT
    # Cells, SRAMs and pins, with the units in colours of their own
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    # Highlight groups 0 to 7 draw in these colours
    set units {
        {u_walker_bid.g_slot* 0 green "bid leg slots"}
        {u_walker_offer.g_slot* 1 yellow "offer leg slots"}
        {g_bank* 2 cyan "ladder banks"}
        {u_walker_*.u_price* 3 magenta "price stages"}
        {u_trigger* 4 red "trigger"}
        {u_out_arbiter* 5 #008000 "output arbiter"}
        {u_ahb_regs* 6 #800080 "AHB registers and crossing"}
        {u_def_crossing* 6 #800080 ""}
        {u_ingest* 7 blue "ingest"}
    }
    # Legend in the notch, which holds nothing of the block. The rectangle
    # has no notch: its legend stands in a margin east of the die, which the
    # picture takes in.
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set legend_y [expr {0.95 * [$die yMax] / $scale}]
    if {$outline eq "l"} {
        set legend_x [expr {0.6 * [$die xMax] / $scale}]
        set picture_area {}
    } else {
        set legend_margin 80.0
        set legend_x [expr {[$die xMax] / $scale + 6.0}]
        set picture_area [list -area [list [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
            [expr {[$die xMax] / $scale + $legend_margin}] [expr {[$die yMax] / $scale}]]]
    }
    foreach unit $units {
        lassign $unit pattern group colour text
        select -type Inst -name $pattern -highlight $group
        if {$text ne ""} {
            add_label -position [list $legend_x $legend_y] -anchor "left center" -color $colour -size 14 $text
            set legend_y [expr {$legend_y - 6.0}]
        }
    }
    add_label -position [list $legend_x $legend_y] -anchor "left center" -color gray -size 14 "walker control"
    set legend_y [expr {$legend_y - 6.0}]

    # Spare groups, selected and marked, as they are too small to see alone
    select -type Inst -name spare_*
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(.+)_input_tie_1$} [$inst getName] -> group]} {
            set box [$inst getBBox]
            add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]] \
                -anchor "center" -color white -size 12 "S"
        }
    }
    add_label -position [list $legend_x $legend_y] -anchor "left center" -color white -size 14 "S  spare group"
    save_image {*}$picture_area -resolution 0.25 $::env(PICTURE_PNG)
    gui::clear_highlights -1
    gui::clear_labels

    # CONGESTION
    # Global routes on the layout's signal layers, shown as the router's map
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -allow_congestion
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution 0.25 $::env(CONGESTION_PNG)
}
gui::show draw_pictures false
