set script_dir [file dirname [info script]]
source [file join $script_dir .. flow common.tcl]
set utilization_as_library 1
source [file join $script_dir utilization.tcl]
foreach name {CHECK_INPUT CHECK_CHAINS CHECK_UTILIZATION_START} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_floorplan: environment variable $name is not set"
    }
}
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# UTILIZATION
# Over the L when placement starts (from the utilization script's report of
# that stage), and in each quarter of the placed design
set start_report [open $::env(CHECK_UTILIZATION_START)]
set start_text [read $start_report]
close $start_report
if {![regexp {utilization_l_shape_pct ([0-9.]+)} $start_text -> start_utilization]} {
    fault "no utilization over the L in $::env(CHECK_UTILIZATION_START)"
} elseif {abs($start_utilization - 100 * $target_utilization) > 1.0} {
    fault "utilization over the L at the start of placement is $start_utilization%, not [expr {100 * $target_utilization}]% within 1"
}
set figures [utilization_figures $block]
foreach quarter {west_arm elbow east_arm} {
    set value [dict get $figures $quarter]
    puts [format "check: %s utilization %.1f%%" $quarter $value]
    if {$value > 100 * $quarter_utilization_limit} {
        fault "$quarter is [format %.1f $value]% full, over [expr {100 * $quarter_utilization_limit}]%"
    }
}

# NOTCH KEEP-OUT
# Nothing of the block may reach past the die's inner corner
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

# PIN SIDES
# upd_ at the notch's inner edges within 30 um of the inner corner; imp_ on
# the elbow's south edge; AHB, clocks, resets and scan on the west edge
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
    if {[string match upd_* $name]} {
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
# edge, in the orientations MY R0 MY R0 R0 from the west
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
    if {$bank < 5} {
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
# fifth bank's pins; only the wrappers' cells, registers and taps sit inside
foreach {left right} {0 1 2 3 3 4 5 6 7 8 8 9} {
    if {![info exists sram_box($left)] || ![info exists sram_box($right)]} {
        continue
    }
    set width [um [expr {[$sram_box($right) xMin] - [$sram_box($left) xMax]}]]
    if {$width < 8.0} {
        fault "pin channel between banks $left and $right is [format %.3f $width] um, under 8 um"
    }
}
foreach region [$block getRegions] {
    if {![string match sram_channel_* [$region getName]]} {
        continue
    }
    if {[$region getRegionType] ne "EXCLUSIVE"} {
        fault "region [$region getName] is not exclusive"
    }
    set region_box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] >= [$region_box xMin] && [$inst_box xMax] <= [$region_box xMax] &&
            [$inst_box yMin] >= [$region_box yMin] && [$inst_box yMax] <= [$region_box yMax]} {
            set master [$inst getMaster]
            set wrapper [regexp {^g_bank\\?\[\d+\\?\]\.u_bank\.u_sram\.} [$inst getName]]
            if {!$wrapper && ![is_flop $master] && ![string match TAPCELL* [$master getName]] && ![is_buffer $master]} {
                fault "[$inst getName] ([$master getName]) sits in [$region getName]"
            }
        }
    }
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
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getName] in {M8 M9}} {
                fault "signal net [$net getName] runs on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
    if {[llength [$net getSWires]] > 0} {
        fault "signal net [$net getName] has special wires"
    }
}

if {[llength $faults] > 0} {
    error "check_floorplan: [llength $faults] faults"
}
puts "check_floorplan: the placed design meets the floorplan and scan targets"
