source [file join [file dirname [info script]] common.tcl]
read_design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

# MEASURED AREA
# Scan flops replace the plain ones after this stage, so their extra area is
# counted now; the outline then holds 52% when placement starts.
set cell_area 0.0
set sram_area 0.0
set scan_growth 0.0
set sram_insts {}
set inverter [$db findMaster INVx1_ASAP7_75t_[lindex $vt_flavours 0]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend sram_insts $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq "" || [is_sync_stage [$inst getName]]} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "floorplan: scan twin $twin_name of [$master getName] is not in the libraries"
    }
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    if {[string match DFF?Qx4* [$master getName]]} {
        set twin_area [expr {$twin_area + [$inverter getWidth] * [$inverter getHeight] / double($dbu * $dbu)}]
    }
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
}
if {[llength $sram_insts] != 10} {
    error "floorplan: expected 10 SRAMs, found [llength $sram_insts]"
}

# OUTLINE
# The L is the 1.5:1 box less its north-east quarter, so its area is
# 0.75 * W * H = 1.125 * H^2; the rectangle's is W * H = 1.5 * H^2. Taps
# depend on the outline: two passes.
set shape_factor [expr {$outline eq "l" ? 0.75 : 1.0}]
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_distance 25.0
set tap_estimate 0.0
# Width of the L's arms, or of the rectangle, snapped to 0.432 um
proc outline_half_width {height} {
    if {$::outline eq "l"} {
        return [expr {0.432 * round(0.75 * $height / 0.432)}]
    }
    return [expr {0.216 * round(1.5 * $height / 0.432)}]
}
foreach pass {1 2} {
    set needed [expr {$cell_area + $scan_growth + $sram_area + $tap_estimate}]
    set exact [expr {sqrt($needed / $target_utilization / (1.5 * $shape_factor))}]
    # Height a multiple of 2.16 um keeps both SRAM rows on the M4 track and row
    # grid; of the two nearest, the one closer to the target utilization
    set closest 1.0
    foreach candidate [list [expr {2.16 * floor($exact / 2.16)}] [expr {2.16 * ceil($exact / 2.16)}]] {
        set candidate_half [outline_half_width $candidate]
        set miss [expr {abs($needed / (2.0 * $shape_factor * $candidate_half * $candidate) - $target_utilization)}]
        if {$miss < $closest} {
            set closest $miss
            set height $candidate
            set half_width $candidate_half
        }
    }
    if {$frozen_core_height ne ""} {
        set height $frozen_core_height
        set half_width [outline_half_width $height]
    }
    set width [expr {2.0 * $half_width}]
    set row_count [expr {round($height / $row_height)}]
    # Checkerboard taps: one every two distances in a row, plus two end caps
    set taps_per_row [expr {$shape_factor * $width / (2.0 * $tap_distance) + 3.0}]
    set tap_estimate [expr {$row_count * $taps_per_row * $tap_area}]
}
set m $core_margin
set ox $m
set oy $m
if {$outline eq "l"} {
    set core [list \
        $ox $oy \
        [expr {$ox + $width}] $oy \
        [expr {$ox + $width}] [expr {$oy + $height / 2}] \
        [expr {$ox + $half_width}] [expr {$oy + $height / 2}] \
        [expr {$ox + $half_width}] [expr {$oy + $height}] \
        $ox [expr {$oy + $height}]]
    set die [list \
        0 0 \
        [expr {$width + 2 * $m}] 0 \
        [expr {$width + 2 * $m}] [expr {$height / 2 + 2 * $m}] \
        [expr {$half_width + 2 * $m}] [expr {$height / 2 + 2 * $m}] \
        [expr {$half_width + 2 * $m}] [expr {$height + 2 * $m}] \
        0 [expr {$height + 2 * $m}]]
} else {
    set core [list $ox $oy [expr {$ox + $width}] [expr {$oy + $height}]]
    set die [list 0 0 [expr {$width + 2 * $m}] [expr {$height + 2 * $m}]]
}
initialize_floorplan -die_area $die -core_area $core -site $site
source $::env(TECH_DIR)/tracks.tcl

# SRAM PLACEMENT
# Five banks in a row on each long edge: on the L each arm's outer edge, on
# the rectangle the north and south edges from the east end, next to the
# decoder. Pairs are mirrored so that their pin edges (west in R0) face one
# channel; the fifth bank faces the back of the fourth across a channel of
# its own.
set sram_width 16.72
set sram_height 21.6
# Positions snap to 0.432 um, a common step of the site and the M4 and M5
# tracks: a row from its west end, or from its east end.
if {$sram_channel eq ""} {
    set channel [expr {0.432 * floor(($half_width - 5 * $sram_width - 2.0) / 3.0 / 0.432)}]
} else {
    set channel $sram_channel
}
if {$channel < 8.0} {
    error "floorplan: SRAM pin channels of $channel um are under 8 um"
}
proc grid_up {value} {
    return [expr {0.432 * ceil($value / 0.432 - 1e-6)}]
}
proc grid_down {value} {
    return [expr {0.432 * floor($value / 0.432 + 1e-6)}]
}
set west_x [list $ox]
lappend west_x [grid_up [expr {[lindex $west_x end] + $sram_width + $channel}]]
lappend west_x [grid_up [expr {[lindex $west_x end] + $sram_width}]]
lappend west_x [grid_up [expr {[lindex $west_x end] + $sram_width + $channel}]]
lappend west_x [grid_up [expr {[lindex $west_x end] + $sram_width + $channel}]]
set east_x [list [grid_down [expr {$ox + $width - $sram_width}]]]
set east_x [linsert $east_x 0 [grid_down [expr {[lindex $east_x 0] - $channel - $sram_width}]]]
set east_x [linsert $east_x 0 [grid_down [expr {[lindex $east_x 0] - $channel - $sram_width}]]]
set east_x [linsert $east_x 0 [grid_down [expr {[lindex $east_x 0] - $sram_width}]]]
set east_x [linsert $east_x 0 [grid_down [expr {[lindex $east_x 0] - $channel - $sram_width}]]]
set north_y [expr {$oy + $height - $sram_height}]
set south_y $oy
if {$outline eq "l"} {
    set rows [list west $west_x $north_y east $east_x $south_y]
} else {
    set rows [list north $east_x $north_y south $east_x $south_y]
}
set bank_row {}
foreach {row row_x y} $rows banks {{0 1 2 3 4} {5 6 7 8 9}} {
    foreach bank $banks x $row_x orient {MY R0 MY R0 R0} {
        lappend bank_row [list $bank $row $x $y $orient]
    }
}
foreach entry $bank_row {
    lassign $entry bank arm x y orient
    set name "g_bank\[$bank\].u_bank.u_sram.u_macro"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: SRAM $name is not in the netlist"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set sram_box($bank) [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
}
if {$outline eq "l"} {
    if {[lindex $sram_box(4) 2] > $ox + $half_width + 1e-6 || [lindex $sram_box(5) 0] < $ox + $half_width - 1e-6} {
        error "floorplan: an SRAM row overruns its arm"
    }
} elseif {[lindex $sram_box(0) 0] < $ox - 1e-6 || [lindex $sram_box(5) 0] < $ox - 1e-6} {
    error "floorplan: an SRAM row overruns the core's west edge"
}

# ROWS AND TAPS
# Rows keep 1.08 um from the SRAMs; channel rows are 8 um or more, long
# enough for an end cap at each side.
set macro_halo 1.08
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SRAM PIN CHANNELS
# Only the SRAM wrapper's cells and the registers that drive an SRAM's inputs
# sit in its channel, kept there and others kept out by an exclusive region
proc sram_channel_cells {block sram} {
    set prefix [string range [$sram getName] 0 end-[string length u_macro]]
    set cells {}
    foreach inst [$block getInsts] {
        if {$inst ne $sram && [string first $prefix [$inst getName]] == 0} {
            lappend cells $inst
        }
    }
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$iterm getNet]]
        # One buffer or inverter of synthesis may stand between
        if {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
            set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver ne "NULL" && [is_flop [[$driver getInst] getMaster]]} {
            lappend cells [$driver getInst]
        }
    }
    return [lsort -unique $cells]
}
set channels {
    {0 1} {2 3} {4}
    {5 6} {7 8} {9}
}
set channel_report {}
foreach banks $channels {
    if {[llength $banks] == 2} {
        lassign $banks left right
        set llx [lindex $sram_box($left) 2]
        set urx [lindex $sram_box($right) 0]
    } else {
        set bank [lindex $banks 0]
        set llx [lindex $sram_box([expr {$bank - 1}]) 2]
        set urx [lindex $sram_box($bank) 0]
    }
    set lly [lindex $sram_box([lindex $banks 0]) 1]
    set ury [lindex $sram_box([lindex $banks 0]) 3]
    set members {}
    foreach bank $banks {
        set sram [$block findInst "g_bank\[$bank\].u_bank.u_sram.u_macro"]
        set members [concat $members [sram_channel_cells $block $sram]]
    }
    set name "sram_channel_[join $banks _]"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
        [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    lappend channel_report [list $name [format %.3f [expr {$urx - $llx}]] [llength $members]]
}

proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
# Pins sit on M4 and M5 tracks (0.012 um offset, 0.048 um pitch), 0.084 um long
set pin_length 0.084
proc on_track {value} {
    return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}

if {$outline eq "l"} {
    # NOTCH KEEP-OUT
    # The notch lies outside the polygon die and gets no rows; the blockages
    # keep cells and every wire out of it for tools that read the bounding box.
    # They start 0.2 um off the die's edges, so that the edge rails and the pins
    # on the notch's edges keep their spacing.
    set notch_gap 0.2
    set notch [list [expr {$half_width + 2 * $m + $notch_gap}] [expr {$height / 2 + 2 * $m + $notch_gap}] \
        [expr {$width + 2 * $m}] [expr {$height + 2 * $m}]]
    create_blockage -region $notch
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        create_obstruction -region $notch -layer $layer
    }

    # PINS
    # Decoder updates enter on the notch's two inner edges next to the inner
    # corner: the west arm's east edge on M4 and the east arm's north edge on M5.
    set corner_x [expr {$half_width + 2 * $m}]
    set corner_y [expr {$height / 2 + 2 * $m}]
    set upd_pins [port_names upd_*]
    # The router's checker takes the notch for an obstruction, so these pins
    # end 0.072 um (the wide-metal spacing) short of its edges.
    set pin_pitch 0.192
    set notch_pin_gap 0.072
    set vertical_count [expr {([llength $upd_pins] + 1) / 2}]
    set index 0
    foreach pin $upd_pins {
        if {$index < $vertical_count} {
            set x [expr {$corner_x - $notch_pin_gap - $pin_length / 2}]
            set y [on_track [expr {$corner_y + 2.0 + $index * $pin_pitch}]]
            place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size [list $pin_length 0.024]
        } else {
            set x [on_track [expr {$corner_x + 2.0 + ($index - $vertical_count) * $pin_pitch}]]
            set y [expr {$corner_y - $notch_pin_gap - $pin_length / 2}]
            place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length]
        }
        incr index
    }

    # Trigger output on the elbow's south edge; AHB, clocks, resets and scan on
    # the west edge: AHB beside the elbow, clocks and resets at mid height, scan
    # beside the west arm. Release 1.0's pin placer chose each pin's place in
    # these regions, and the pins were frozen with the outline, so every later
    # release takes them from its table. Each must still lie in its region.
    set pin_regions [list \
        [port_names imp_*] bottom [expr {$ox + 2}] [expr {$ox + $half_width - 2}] \
        [port_names ahb_*] left [expr {$oy + 2}] [expr {$oy + $height / 2 - 8}] \
        {clk_core clk_fabric rst_core_n rst_fabric_n} left [expr {$oy + $height / 2 - 6}] [expr {$oy + $height / 2 + 6}] \
        [port_names scan_*] left [expr {$oy + $height / 2 + 8}] [expr {$oy + $height - 2}]]
    set file [open $frozen_pins]
    foreach line [split [read $file] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name layer x y pin_width pin_height
        set frozen($name) [list $layer $x $y $pin_width $pin_height]
    }
    close $file
    foreach {names edge low high} $pin_regions {
        foreach pin $names {
            if {![info exists frozen($pin)]} {
                error "floorplan: port $pin is not in $frozen_pins"
            }
            lassign $frozen($pin) layer x y pin_width pin_height
            set along [expr {$edge eq "bottom" ? $x : $y}]
            set across [expr {$edge eq "bottom" ? $y : $x}]
            if {$along < $low || $along > $high || $across > 0.1} {
                error "floorplan: frozen pin $pin at ($x, $y) lies outside its region on the $edge edge"
            }
            place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
        }
    }
} else {
    # PINS OF THE RECTANGLE
    # Decoder updates on the east edge at mid height, between the bank rows;
    # trigger output on the south edge, centred west of the south row where
    # the trigger and output arbiter sit; AHB, then clocks and resets, then
    # scan from south to north on the west edge. Pins on vertical edges are
    # on M4, on the south edge on M5, each group centred on its point.
    set die_width [expr {$width + 2 * $m}]
    set clock_pins {clk_core clk_fabric rst_core_n rst_fabric_n}
    set pin_groups [list \
        [port_names upd_*] right [expr {$oy + $height / 2}] \
        [port_names imp_*] bottom [expr {($ox + [lindex $sram_box(5) 0]) / 2}] \
        [port_names ahb_*] left [expr {$oy + $height / 4}] \
        $clock_pins left [expr {$oy + $height / 2}] \
        [port_names scan_*] left [expr {$oy + 3 * $height / 4}]]
    foreach {names edge centre} $pin_groups {
        set first [expr {$centre - ([llength $names] - 1) * $pin_spacing / 2}]
        set index 0
        foreach pin $names {
            set along [on_track [expr {$first + $index * $pin_spacing}]]
            switch $edge {
                right {
                    place_pin -pin_name $pin -layer M4 -location [list [expr {$die_width - $pin_length / 2}] $along] \
                        -pin_size [list $pin_length 0.024]
                }
                left {
                    place_pin -pin_name $pin -layer M4 -location [list [expr {$pin_length / 2}] $along] \
                        -pin_size [list $pin_length 0.024]
                }
                bottom {
                    place_pin -pin_name $pin -layer M5 -location [list $along [expr {$pin_length / 2}]] \
                        -pin_size [list 0.024 $pin_length]
                }
            }
            incr index
        }
    }
}

# REPORT
set report [open $layout_dir/reports/floorplan.txt w]
puts $report "cell_area_um2       [format %.1f $cell_area]"
puts $report "scan_growth_um2     [format %.1f $scan_growth]"
puts $report "sram_area_um2       [format %.1f $sram_area]"
puts $report "tap_estimate_um2    [format %.1f $tap_estimate]"
puts $report "core_width_um       [format %.3f $width]"
puts $report "core_height_um      [format %.3f $height]"
puts $report "l_area_um2          [format %.1f [expr {0.75 * $width * $height}]]"
puts $report "sram_channel_um     [format %.3f $channel]"
foreach entry $bank_row {
    lassign $entry bank arm x y orient
    puts $report "bank $bank $arm [format %.3f $x] [format %.3f $y] $orient"
}
foreach entry $channel_report {
    puts $report "channel [join $entry { }]"
}
close $report

write_db $stage_db(floorplan)
