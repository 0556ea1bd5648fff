set script_dir [file dirname [info script]]
source [file join $script_dir .. flow common.tcl]
source [file join $script_dir .. flow channel_regions.tcl]
set utilization_as_library 1
source [file join $script_dir utilization.tcl]
set required {CHECK_INPUT CHECK_CHAINS CHECK_UTILIZATION_START}
# The rectangle's die area goal is in the cell's locked limits
if {$outline eq "rectangle"} {
    lappend required SIGNOFF_LIMITS
}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_floorplan: environment variable $name is not set"
    }
}
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The finished design's fillers fill every gap in the rows, while the
# targets below count cells, taps and SRAMs: they leave this copy first
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
if {$fillers > 0} {
    puts "check: $fillers fillers left out"
}
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT $text"
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# True if the net is the source or is fed from it through buffers and an
# even number of inverters, as repair leaves a net
proc fed_from {net source} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $source} {
            return [expr {$inversions % 2 == 0}]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
            return 0
        }
        if {[regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# GEOMETRY
set die [$block getDieArea]
set core [$block getCoreArea]
set midx [expr {([$core xMin] + [$core xMax]) / 2}]
set midy [expr {([$core yMin] + [$core yMax]) / 2}]
set margin [expr {[$core xMin] - [$die xMin]}]
set corner_x [expr {$midx + $margin}]
set corner_y [expr {$midy + $margin}]
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 1.5) > 0.01} {
    fault "core box is [format %.3f $ratio]:1, not 1.5:1"
}

# RECTANGLE OUTLINE
# The rectangle's die is a box around the core, by the core margin on each
# side. The core's height is on the grid of the rows and the M4 tracks, its
# width on that of the sites and the M5 tracks, and the width is 1.5 times
# the height to within half a step of its grid.
proc common_step {first second} {
    set a $first
    set b $second
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return [expr {$first / $a * $second}]
}
proc track_step {layer axis} {
    set grid [$::block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$grid eq "NULL"} {
        fault "no track grid on $layer"
        return 1
    }
    return [lindex [$grid getGridPattern$axis 0] 2]
}
if {$outline eq "rectangle"} {
    set points [[$block getDieAreaPolygon] getPoints]
    if {[lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    if {[llength $points] != 4 || ![[$block getDieAreaPolygon] isRect]} {
        fault "die is not a rectangle: [llength $points] corners"
    }
    set core_margin_dbu [expr {round($core_margin * $dbu)}]
    if {[$core xMin] - [$die xMin] != $core_margin_dbu || [$core yMin] - [$die yMin] != $core_margin_dbu ||
        [$die xMax] - [$core xMax] != $core_margin_dbu || [$die yMax] - [$core yMax] != $core_margin_dbu} {
        fault [format "die (%.3f, %.3f) to (%.3f, %.3f) um is not the core grown by %.2f um on each side" \
            [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] $core_margin]
    }
    set site [[lindex [$block getRows] 0] getSite]
    set height_step [common_step [$site getHeight] [track_step M4 Y]]
    set width_step [common_step [$site getWidth] [track_step M5 X]]
    if {[$core dy] % $height_step != 0} {
        fault [format "core height %.3f um is not a multiple of %.3f um (rows and M4 tracks)" [um [$core dy]] [um $height_step]]
    }
    if {[$core dx] % $width_step != 0} {
        fault [format "core width %.3f um is not a multiple of %.3f um (sites and M5 tracks)" [um [$core dx]] [um $width_step]]
    }
    if {abs([$core dx] - 1.5 * [$core dy]) > $width_step / 2.0} {
        fault [format "core width %.3f um is not 1.5 times the height %.3f um within %.3f um" \
            [um [$core dx]] [um [$core dy]] [um [expr {$width_step / 2.0}]]]
    }

    # Die area against the goal of the cell's locked limits
    set limits_file [open $::env(SIGNOFF_LIMITS)]
    set limits_text [read $limits_file]
    close $limits_file
    set die_area_goal ""
    foreach section [split [string map {"\[\[" \x01} $limits_text] \x01] {
        if {[regexp {figure\s*=\s*"die_area_um2"} $section]} {
            regexp {\nmax\s*=\s*([0-9.]+)} $section -> die_area_goal
        }
    }
    set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    if {$die_area_goal eq ""} {
        fault "no die_area_um2 goal with a max in $::env(SIGNOFF_LIMITS)"
    } elseif {$die_area > $die_area_goal} {
        fault [format "die area %.1f um2 is over the goal of %s um2" $die_area $die_area_goal]
    }
    puts [format "check: rectangle die %.3f x %.3f um, %.1f um2 (goal %s um2), core %.3f x %.3f um (%.3f:1)" \
        [um [$die dx]] [um [$die dy]] $die_area $die_area_goal [um [$core dx]] [um [$core dy]] $ratio]
}

# UTILIZATION
# Over the outline when placement starts (from the utilization script's
# report of that stage), and in each quarter of the placed design. The L was
# fixed at RTL freeze for 52% at the start of placement; a later release
# with fewer cells starts lower in the same outline, so the start figure is
# reported against 52% and fails only above it by more than a point, where
# the outline would be too small for the cells. The rectangle is sized from
# its netlist for the same 52%.
set start_report [open $::env(CHECK_UTILIZATION_START)]
set start_text [read $start_report]
close $start_report
set whole [utilization_whole]
set whole_text [expr {$outline eq "l" ? "the L" : "the rectangle"}]
set sized_at [expr {$outline eq "l" ? "the outline's RTL freeze" : "the outline's sizing"}]
if {![regexp "utilization_${whole}_pct (\[0-9.\]+)" $start_text -> start_utilization]} {
    fault "no utilization over $whole_text in $::env(CHECK_UTILIZATION_START)"
} elseif {$start_utilization - 100 * $target_utilization > 1.0} {
    fault "utilization over $whole_text at the start of placement is $start_utilization%, over [expr {100 * $target_utilization}]% by more than 1"
} else {
    puts [format "check: utilization over %s at the start of placement %.1f%%, against %.0f%% of %s" \
        $whole_text $start_utilization [expr {100 * $target_utilization}] $sized_at]
}
set figures [utilization_figures $block]
foreach quarter [lmap entry [placed_quarters $block] {lindex $entry 0}] {
    set value [dict get $figures $quarter]
    puts [format "check: %s utilization %.1f%%" $quarter $value]
    if {$value > 100 * $quarter_utilization_limit} {
        fault "$quarter is [format %.1f $value]% full, over [expr {100 * $quarter_utilization_limit}]%"
    }
}

# NOTCH KEEP-OUT
# Nothing of the block may reach past the die's inner corner
if {$outline eq "l"} {
    proc in_notch {box} {
        return [expr {[$box xMax] > $::corner_x && [$box yMax] > $::corner_y}]
    }
    foreach row [$block getRows] {
        if {[in_notch [$row getBBox]]} {
            fault "row [$row getName] reaches into the notch"
        }
    }
    foreach inst [$block getInsts] {
        if {[in_notch [$inst getBBox]]} {
            fault "instance [$inst getName] reaches into the notch"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[in_notch $wire]} {
                    fault "supply wire of [$net getName] on [[$wire getTechLayer] getName] reaches into the notch"
                    break
                }
            }
        }
    }
    set notch_blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $corner_x + 0.5 * $dbu && [$box yMin] <= $corner_y + 0.5 * $dbu &&
            [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            set notch_blocked 1
        }
    }
    if {!$notch_blocked} {
        fault "no hard placement blockage covers the notch"
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $corner_x + 0.5 * $dbu &&
                [$box yMin] <= $corner_y + 0.5 * $dbu && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            fault "no routing obstruction on $layer covers the notch"
        }
    }
}

# KEEP-OUTS OF THE RECTANGLE
# No notch: no hard placement blockage or routing obstruction takes part of
# the rectangle. Each SRAM keeps the halo that the floorplan gives the rows
# around it, as on the L: no row and no standard cell within it.
if {$outline eq "rectangle"} {
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            fault [format "hard placement blockage at (%.3f, %.3f) to (%.3f, %.3f) um on the rectangle" \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        fault [format "routing obstruction on %s at (%.3f, %.3f) to (%.3f, %.3f) um on the rectangle" \
            [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }

    set floorplan_file [open [file join $script_dir .. flow floorplan.tcl]]
    set floorplan_text [read $floorplan_file]
    close $floorplan_file
    if {![regexp {\nset macro_halo ([0-9.]+)\n} $floorplan_text -> macro_halo]} {
        fault "no macro_halo in flow/floorplan.tcl"
    } else {
        set halo [expr {round($macro_halo * $dbu)}]
        set halo_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend halo_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            }
        }
        proc in_halo {box} {
            foreach halo_box $::halo_boxes {
                lassign $halo_box name llx lly urx ury
                if {[$box xMax] > $llx && [$box xMin] < $urx && [$box yMax] > $lly && [$box yMin] < $ury} {
                    return $name
                }
            }
            return ""
        }
        # The first ten are named, the rest counted
        set halo_faults {}
        foreach row [$block getRows] {
            set sram [in_halo [$row getBBox]]
            if {$sram ne ""} {
                lappend halo_faults "row [$row getName] lies within the $macro_halo um halo of $sram"
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set sram [in_halo [$inst getBBox]]
            if {$sram ne ""} {
                lappend halo_faults "instance [$inst getName] lies within the $macro_halo um halo of $sram"
            }
        }
        foreach text [lrange $halo_faults 0 9] {
            fault $text
        }
        if {[llength $halo_faults] > 10} {
            fault "[expr {[llength $halo_faults] - 10}] more rows and cells lie within the halo of an SRAM"
        }
        if {[llength $halo_faults] == 0} {
            puts "check: no row or cell within the $macro_halo um halo of the [llength $halo_boxes] SRAMs"
        }
    }
}

# PIN SIDES
# upd_ at the notch's inner edges within 30 um of the inner corner; imp_ on
# the elbow's south edge; AHB, clocks, resets and scan on the west edge. On
# the rectangle, upd_ on the east edge, where the decoder abuts, and imp_ on
# the south edge.
set reach [expr {30 * $dbu}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fault "port $name has [llength $pins] pins"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fault "port $name is on $layer, outside the signal layers"
    }
    set x [$box xCenter]
    set y [$box yCenter]
    if {$outline eq "rectangle" && [string match upd_* $name]} {
        if {[$box xMax] != [$die xMax]} {
            fault "port $name at ([um $x], [um $y]) is not on the east edge"
        }
    } elseif {$outline eq "rectangle" && [string match imp_* $name]} {
        if {[$box yMin] != [$die yMin]} {
            fault "port $name at ([um $x], [um $y]) is not on the south edge"
        }
    } elseif {[string match upd_* $name]} {
        # They end within 0.1 um of the edge, which the router's checker needs
        set gap [expr {0.1 * $dbu}]
        set on_vertical [expr {[$box xMax] <= $corner_x && [$box xMax] >= $corner_x - $gap &&
            $y > $corner_y && $y < $corner_y + $reach}]
        set on_horizontal [expr {[$box yMax] <= $corner_y && [$box yMax] >= $corner_y - $gap &&
            $x > $corner_x && $x < $corner_x + $reach}]
        if {!$on_vertical && !$on_horizontal} {
            fault "port $name at ([um $x], [um $y]) is not on the notch's inner edges near the corner"
        }
    } elseif {[string match imp_* $name]} {
        if {[$box yMin] != [$die yMin] || $x > $corner_x - $margin} {
            fault "port $name at ([um $x], [um $y]) is not on the elbow's south edge"
        }
    } elseif {[regexp {^(ahb_|clk_|rst_|scan_)} $name]} {
        if {[$box xMin] != [$die xMin]} {
            fault "port $name at ([um $x], [um $y]) is not on the west edge"
        }
    } else {
        fault "port $name has no side in the floorplan"
    }
}

# SRAMS
# Banks 0 to 4 on the west arm's north edge, 5 to 9 on the east arm's south
# edge, in the orientations MY R0 MY R0 R0 from the west. On the rectangle,
# banks 0 to 4 on the north edge and 5 to 9 on the south edge, inside the
# core, in the same orientations.
set orientations {MY R0 MY R0 R0 MY R0 MY R0 R0}
for {set bank 0} {$bank < 10} {incr bank} {
    set sram [$block findInst "g_bank\[$bank\].u_bank.u_sram.u_macro"]
    if {$sram eq "NULL"} {
        fault "SRAM of bank $bank is missing"
        continue
    }
    set sram_box($bank) [$sram getBBox]
    if {[$sram getOrient] ne [lindex $orientations $bank]} {
        fault "SRAM of bank $bank is [$sram getOrient], not [lindex $orientations $bank]"
    }
    if {$outline eq "rectangle"} {
        set edge [expr {$bank < 5 ? "north" : "south"}]
        set on_edge [expr {$bank < 5 ? [$sram_box($bank) yMax] == [$core yMax] : [$sram_box($bank) yMin] == [$core yMin]}]
        if {!$on_edge || [$sram_box($bank) xMin] < [$core xMin] || [$sram_box($bank) xMax] > [$core xMax]} {
            fault "SRAM of bank $bank is not on the $edge edge"
        }
    } elseif {$bank < 5} {
        if {[$sram_box($bank) yMax] != [$core yMax] || [$sram_box($bank) xMax] > $midx} {
            fault "SRAM of bank $bank is not on the west arm's north edge"
        }
    } elseif {[$sram_box($bank) yMin] != [$core yMin] || [$sram_box($bank) xMin] < $midx} {
        fault "SRAM of bank $bank is not on the east arm's south edge"
    }
    if {![$sram isFixed] && [$sram getPlacementStatus] ne "FIRM"} {
        fault "SRAM of bank $bank may be moved ([$sram getPlacementStatus])"
    }
}

# Pin channels: between the pair's facing pin edges, and in front of the
# fifth bank's pins. Every cell that overlaps a channel's region must have a
# role there (flow/channel_regions.tcl), whatever step made or moved it; the
# channel's own spare group is a member of the region's group.
foreach {left right} {0 1 2 3 3 4 5 6 7 8 8 9} {
    if {![info exists sram_box($left)] || ![info exists sram_box($right)]} {
        continue
    }
    set width [um [expr {[$sram_box($right) xMin] - [$sram_box($left) xMax]}]]
    if {$width < 8.0} {
        fault "pin channel between banks $left and $right is [format %.3f $width] um, under 8 um"
    }
}
set channel_count 0
foreach region [$block getRegions] {
    set channel [$region getName]
    if {![string match sram_channel_* $channel]} {
        continue
    }
    incr channel_count
    if {[$region getRegionType] ne "EXCLUSIVE"} {
        fault "region $channel is not exclusive"
    }
    set region_box [lindex [$region getBoundaries] 0]
    set region_group [lindex [$region getGroups] 0]
    array unset roles
    foreach role {wrapper register input_buffer repaired_input_buffer spare physical {}} {
        set roles($role) 0
    }
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] <= [$region_box xMin] || [$inst_box xMin] >= [$region_box xMax] ||
            [$inst_box yMax] <= [$region_box yMin] || [$inst_box yMin] >= [$region_box yMax] ||
            [[$inst getMaster] isBlock]} {
            continue
        }
        set role [channel_role $inst $channel]
        set origin [repair_origin $inst]
        incr roles($role)
        if {$role eq "spare" && [$inst getGroup] ne $region_group} {
            fault "spare [$inst getName] sits in $channel outside the region's group"
        } elseif {$role eq "input_buffer" && $origin ne ""} {
            incr roles(repaired_input_buffer)
        } elseif {$role eq "" && $origin ne ""} {
            fault "repair cell [$inst getName] ([[$inst getMaster] getName], $origin) sits in $channel and serves no input of its SRAMs"
        } elseif {$role eq ""} {
            fault "[$inst getName] ([[$inst getMaster] getName]) sits in $channel and has no role there"
        }
    }
    puts [format "check: %s: %d wrapper cells, %d registers, %d SRAM input buffers (%d from repair), %d spares, %d taps, %d others" \
        $channel $roles(wrapper) $roles(register) $roles(input_buffer) $roles(repaired_input_buffer) $roles(spare) \
        $roles(physical) $roles()]
    if {$roles(spare) == 0} {
        fault "no spare group sits in $channel"
    }
}
if {$channel_count != 6} {
    fault "$channel_count SRAM pin channel regions, not 6"
}

# SCAN
# Every flop but the synchronizer stages is a scan flop, on exactly one of
# sixteen chains, in the order of the chain file; chain 15 is clk_fabric
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
        lappend scan_flops [$inst getName]
        if {![fed_from [[$inst findITerm SE] getNet] $scan_enable]} {
            fault "scan flop [$inst getName] has SE off scan_en"
        }
    } elseif {[is_flop $master] && ![is_sync_stage [$inst getName]]} {
        fault "flop [$inst getName] is not a scan flop"
    } elseif {[string match ICG* [$master getName]]} {
        if {![fed_from [[$inst findITerm SE] getNet] $scan_enable]} {
            fault "clock gate [$inst getName] has SE off scan_en"
        }
    }
}

set chain_file [open $::env(CHECK_CHAINS)]
array set chain_members {}
set listed {}
while {[gets $chain_file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line chain position name clock
    lappend chain_members($chain) [list $position $name $clock]
    lappend listed $name
}
close $chain_file
set chain_count [llength [array names chain_members]]
if {$chain_count != 16} {
    fault "$chain_count scan chains, not 16"
}
set listed_sorted [lsort $listed]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
    fault "a flop is listed on more than one chain"
}
if {$listed_sorted ne [lsort [string map {\\ ""} $scan_flops]]} {
    fault "the chain file lists [llength $listed] flops, the design has [llength $scan_flops] scan flops"
}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {![info exists chain_members($chain)]} {
        fault "chain $chain is missing"
        continue
    }
    set members [lsort -integer -index 0 $chain_members($chain)]
    set expected_clock [expr {$chain == 15 ? "clk_fabric" : "clk_core"}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach member $members {
        lassign $member position name clock
        if {$clock ne $expected_clock} {
            fault "chain $chain holds $name of $clock"
        }
        if {[is_sync_stage $name]} {
            fault "chain $chain holds the synchronizer stage $name"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault "chain $chain lists $name, which is not in the design"
            break
        }
        if {![fed_from [[$inst findITerm SI] getNet] $previous]} {
            fault "chain $chain breaks at position $position ($name)"
            break
        }
        set previous [[$inst findITerm QN] getNet]
    }
    # scan_out takes the last flop through buffers
    if {![fed_from [[$block findBTerm "scan_out\[$chain\]"] getNet] $previous]} {
        fault "scan_out\[$chain\] is not driven by the end of chain $chain"
    }
    if {$chain < 15} {
        lappend lengths [llength $members]
    }
}
if {[llength $lengths] == 15} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > 1.05 * $shortest} {
        fault "clk_core chains run from $shortest to $longest flops, more than 5% apart"
    }
    puts "check: clk_core chains $shortest to $longest flops, clk_fabric chain [llength $chain_members(15)] flops"
}

# SPARE CELLS
# The plan's spares: 36 groups on the base grid, 6 in the pin channels and
# 20 at the units, each with the kinds below, and a fabric flop in at least
# the ahb_regs and the two crossing groups. Every standard cell lies within
# 25 um of a group that holds each kind; for the fabric flop, every register
# of clk_fabric.
set spare_plan {
    inv INVx2_ASAP7_75t_L 124
    buf BUFx2_ASAP7_75t_L 124
    nand2 NAND2x2_ASAP7_75t_L 124
    nor2 NOR2x1_ASAP7_75t_L 124
    aoi21 AOI21x1_ASAP7_75t_L 62
    oai21 OAI21x1_ASAP7_75t_L 62
    xor2 XOR2x1_ASAP7_75t_L 62
    mux AO22x1_ASAP7_75t_L 62
    input_tie TIELOx1_ASAP7_75t_L 62
    tie_high TIEHIx1_ASAP7_75t_L 62
    tie_low TIELOx1_ASAP7_75t_L 62
    flop SDFHx1_ASAP7_75t_L 62
    fabric_flop SDFHx1_ASAP7_75t_L 3
}
set spare_reach 25.0
set kind_names {}
foreach {kind cell count} $spare_plan {
    lappend kind_names $kind
    set spare_cell($kind) $cell
    set spare_count($kind) 0
}
set spare_pattern "^spare_(.+?)_([join $kind_names |])_\\d+\$"

# Clock port of a register, back through buffers and clock gates
proc register_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set driver_inst [$driver getInst]
        if {[string match ICG* [[$driver_inst getMaster] getName]]} {
            set net [[$driver_inst findITerm CLK] getNet]
        } elseif {[is_buffer [$driver_inst getMaster]]} {
            set net [[$driver_inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set cell_points {}
set fabric_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp $spare_pattern $name -> group kind]} {
        if {[$master getName] ne $spare_cell($kind)} {
            fault "spare $name is [$master getName], not $spare_cell($kind)"
            continue
        }
        if {![$inst isFixed]} {
            fault "spare $name is not fixed ([$inst getPlacementStatus])"
        }
        incr spare_count($kind)
        lappend group_boxes($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend group_kinds($group) $kind
        continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* $name]} {
        continue
    }
    lappend cell_points [list [$box xCenter] [$box yCenter]]
    if {[$inst findITerm CLK] ne "NULL" && [register_clock $inst] eq "clk_fabric"} {
        lappend fabric_points [list [$box xCenter] [$box yCenter]]
    }
}

# Group centres by kind; kinds held by the same groups share one measure
foreach group [array names group_boxes] {
    set boxes $group_boxes($group)
    set llx [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set lly [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set urx [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set ury [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set group_centre($group) [list [expr {($llx + $urx) / 2.0}] [expr {($lly + $ury) / 2.0}]]
    foreach kind [lsort -unique $group_kinds($group)] {
        lappend kind_groups($kind) $group
    }
}
proc farthest_from {points centres} {
    set worst -1.0
    set worst_point {}
    foreach point $points {
        lassign $point x y
        set nearest 1e18
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point $point
        }
    }
    return [list $worst $worst_point]
}
set spare_total 0
foreach {kind cell planned} $spare_plan {
    if {$kind ne "input_tie"} {
        incr spare_total $spare_count($kind)
    }
    if {$spare_count($kind) < $planned} {
        fault "spare $kind: $spare_count($kind) placed, under the plan's $planned"
    }
    if {![info exists kind_groups($kind)]} {
        fault "spare $kind: no group holds one"
        continue
    }
    set groups [lsort $kind_groups($kind)]
    set points [expr {$kind eq "fabric_flop" ? $fabric_points : $cell_points}]
    if {[llength $points] == 0} {
        fault "spare $kind: no cells to measure from"
        continue
    }
    set key [list $groups [expr {$kind eq "fabric_flop"}]]
    if {![info exists measured($key)]} {
        set measured($key) [farthest_from $points [lmap group $groups {set group_centre($group)}]]
    }
    lassign $measured($key) worst point
    set worst [um $worst]
    set from [expr {$kind eq "fabric_flop" ? "clk_fabric register" : "standard cell"}]
    puts [format "check: spare %-11s %4d in %2d groups (plan %d), farthest %s %.1f um away" $kind \
        $spare_count($kind) [llength $groups] $planned $from $worst]
    if {$worst > $spare_reach} {
        fault [format "spare %s: the %s at (%.1f, %.1f) um is %.1f um from the nearest group with one, over %.0f um" \
            $kind $from [um [lindex $point 0]] [um [lindex $point 1]] $worst $spare_reach]
    }
}
puts "check: $spare_total spares and $spare_count(input_tie) input ties in [llength [array names group_boxes]] groups"

# REVISION TIES
# ID's metal revision: for each bit a tie-high and a tie-low cell, abutted in
# one row, fixed and under dont_touch. The loaded cell of the pair gives the
# bit of VALUE at u_revision in the RTL, and its net is under dont_touch.
set revision_rtl [file join $script_dir .. rtl ahb_regs.v]
set revision_value ""
if {[catch {open $revision_rtl} handle]} {
    fault "revision: cannot read $revision_rtl"
} else {
    set text [read $handle]
    close $handle
    if {[regexp {revision_tie\s*#\s*\(\s*\.VALUE\s*\(\s*8'h([0-9a-fA-F]{2})\s*\)} $text -> digits]} {
        scan $digits %x revision_value
    } else {
        fault "revision: no 8-bit VALUE of revision_tie in $revision_rtl"
    }
}
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\[(\d+)\]\.u_tie_(high|low)$} [string map {\\ ""} [$inst getName]] -> bit side]} {
        lappend revision_cells($bit,$side) $inst
    }
}
proc revision_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return [list NULL 0]
            }
            return [list $net [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]]
        }
    }
    return [list NULL 0]
}
set revision_pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
    set complete 1
    foreach side {high low} master_pattern {TIEHI* TIELO*} {
        set cells [expr {[info exists revision_cells($bit,$side)] ? $revision_cells($bit,$side) : {}}]
        if {[llength $cells] != 1} {
            fault "revision bit $bit: [llength $cells] cells u_tie_$side, not 1"
            set complete 0
            continue
        }
        set revision_cell($side) [lindex $cells 0]
        set master_name [[$revision_cell($side) getMaster] getName]
        if {![string match $master_pattern $master_name]} {
            fault "revision bit $bit: u_tie_$side is $master_name"
        }
        if {![$revision_cell($side) isFixed]} {
            fault "revision bit $bit: u_tie_$side is not fixed ([$revision_cell($side) getPlacementStatus])"
        }
        if {![$revision_cell($side) isDoNotTouch]} {
            fault "revision bit $bit: u_tie_$side is not under dont_touch"
        }
    }
    if {!$complete} {
        continue
    }
    set high_box [$revision_cell(high) getBBox]
    set low_box [$revision_cell(low) getBBox]
    if {[$high_box yMin] != [$low_box yMin] || [$high_box yMax] != [$low_box yMax] ||
        ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
        fault [format "revision bit %d: u_tie_high at (%.3f, %.3f) um and u_tie_low at (%.3f, %.3f) um are not abutted in one row" \
            $bit [um [$high_box xMin]] [um [$high_box yMin]] [um [$low_box xMin]] [um [$low_box yMin]]]
    } else {
        incr revision_pairs
    }
    if {$revision_value eq ""} {
        continue
    }
    set value_bit [expr {($revision_value >> $bit) & 1}]
    set loaded [expr {$value_bit ? "high" : "low"}]
    set unloaded [expr {$value_bit ? "low" : "high"}]
    lassign [revision_loads $revision_cell($loaded)] net loads
    if {$loads == 0} {
        fault [format "revision bit %d: u_tie_%s has no load, but VALUE 8'h%02x sets the bit to %d" \
            $bit $loaded $revision_value $value_bit]
    } elseif {![$net isDoNotTouch]} {
        fault "revision bit $bit: net [$net getName] of u_tie_$loaded is not under dont_touch"
    }
    lassign [revision_loads $revision_cell($unloaded)] net loads
    if {$loads > 0} {
        fault [format "revision bit %d: u_tie_%s has %d loads, but VALUE 8'h%02x sets the bit to %d" \
            $bit $unloaded $loads $revision_value $value_bit]
    }
}
set revision_total [llength [array names revision_cells]]
if {$revision_total != 16} {
    fault "revision: [llength [array names revision_cells]] bits and sides of u_revision found, not 16"
}
if {$revision_value ne ""} {
    puts [format "check: revision VALUE 8'h%02x, %d of 8 tie pairs abutted" $revision_value $revision_pairs]
}

# ROUTING LAYERS
# Signals up to M7 in the flow's settings and in the design; M8 and M9 carry
# supply only
if {[lindex $signal_layers end] ne "M7" || $power_layers ne {M8 M9}} {
    fault "technology set-up gives signal layers $signal_layers and power layers $power_layers"
}
set layer_file [open $::env(TECH_DIR)/layers.tcl]
set layer_text [read $layer_file]
close $layer_file
if {![regexp -- {-signal M\d-M7\M} $layer_text] || ![regexp -- {-clock M\d-M7\M} $layer_text]} {
    fault "layers.tcl does not end signal and clock routing at M7"
}
foreach script [glob [file join $script_dir .. flow *.tcl]] {
    set handle [open $script]
    set text [read $handle]
    close $handle
    if {[regexp -- {set_routing_layers[^\n]*M[89]} $text]} {
        fault "[file tail $script] routes on M8 or M9"
    }
}
set wire_decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire_decoder begin $wire
        while {[$wire_decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [[$wire_decoder getLayer] getName]
            if {$layer in {M8 M9}} {
                fault "signal net [$net getName] runs on $layer"
                break
            }
        }
    }
    if {[llength [$net getSWires]] > 0} {
        fault "signal net [$net getName] has special wires"
    }
}

if {[llength $faults] > 0} {
    puts "FAIL check_floorplan: [llength $faults] faults"
    error "check_floorplan: [llength $faults] faults"
}
puts "check_floorplan: the design meets the floorplan and scan targets"
