# Sourced by the scan stitch after its first global placement, with db,
# block, dbu, layout_dir and the stitch's clock_port. Spare flops are made
# here so that the stitch puts them on the chains of their clock by location.

# GROUP MAKE-UP
# Kind, cell and count, in the order the cells stand in the group's row.
# input_tie ties every spare input of the group; the tie_high and tie_low
# spares stay open for a changed input.
set spare_kinds {
    {inv INVx2_ASAP7_75t_L 2}
    {buf BUFx2_ASAP7_75t_L 2}
    {nand2 NAND2x2_ASAP7_75t_L 2}
    {nor2 NOR2x1_ASAP7_75t_L 2}
    {aoi21 AOI21x1_ASAP7_75t_L 1}
    {oai21 OAI21x1_ASAP7_75t_L 1}
    {xor2 XOR2x1_ASAP7_75t_L 1}
    {mux AO22x1_ASAP7_75t_L 1}
    {input_tie TIELOx1_ASAP7_75t_L 1}
    {tie_high TIEHIx1_ASAP7_75t_L 1}
    {tie_low TIELOx1_ASAP7_75t_L 1}
    {flop SDFHx1_ASAP7_75t_L 1}
}
set fabric_flop_kind {fabric_flop SDFHx1_ASAP7_75t_L 1}
set spare_halo_um 1.08

proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# KEEP-OUTS
# SRAMs with their halo, the pin channels' exclusive regions and the hard
# placement blockages, as boxes in database units. A channel's own group
# stands inside its region, which is then no keep-out for it.
set keep_outs {}
set halo [expr {round($spare_halo_um * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Taps and end caps, the only fixed cells in the rows so far, fill the rows'
# occupied spans; each placed group and tie block adds its own
foreach row [$block getRows] {
    lappend rows_at([[$row getBBox] yMin]) $row
}
proc occupy {box} {
    lappend ::occupied([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        occupy [$inst getBBox]
    }
}

# Free spans of a row, as {from to} in database units, inside the given
# region's box if there is one
proc free_spans {row {inside {}}} {
    set box [$row getBBox]
    set blocked {}
    if {[info exists ::occupied([$box yMin])]} {
        set blocked $::occupied([$box yMin])
    }
    foreach keep_out $::keep_outs {
        lassign $keep_out kx0 ky0 kx1 ky1
        if {$keep_out ne $inside && $ky0 < [$box yMax] && $ky1 > [$box yMin]} {
            lappend blocked [list $kx0 $kx1]
        }
    }
    set start [$box xMin]
    set end [$box xMax]
    if {$inside ne {}} {
        set start [expr {max($start, [lindex $inside 0])}]
        set end [expr {min($end, [lindex $inside 2])}]
    }
    set spans {}
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span from to
        if {$from > $start} {
            lappend spans [list $start [expr {min($from, $end)}]]
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $end} {
        lappend spans [list $start $end]
    }
    return $spans
}

# Nearest legal place for a row of the given width centred on the target,
# inside the given region's box if there is one: returns {row x}, x on the
# row's site grid
proc find_place {target_x target_y width {inside {}}} {
    set best {}
    set best_cost 1e18
    foreach y [array names ::rows_at] {
        foreach row $::rows_at($y) {
            set box [$row getBBox]
            if {$inside ne {} && ([$box yMin] < [lindex $inside 1] || [$box yMax] > [lindex $inside 3])} {
                continue
            }
            set dy [expr {abs(($y + [$box dy] / 2.0) - $target_y)}]
            if {$dy >= $best_cost} {
                continue
            }
            set site [[$row getSite] getWidth]
            set origin [$box xMin]
            foreach span [free_spans $row $inside] {
                lassign $span from to
                set low [expr {$origin + $site * int(ceil(($from - $origin) / double($site)))}]
                set high [expr {$origin + $site * int(floor(($to - $width - $origin) / double($site)))}]
                if {$high < $low} {
                    continue
                }
                set x [expr {$origin + $site * round(($target_x - $width / 2.0 - $origin) / double($site))}]
                set x [expr {min(max($x, $low), $high)}]
                set cost [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $row $x]
                }
            }
        }
    }
    if {$best eq {}} {
        error "spare_cells: no free place in the rows for [um $width] um near ([um $target_x], [um $target_y])"
    }
    return $best
}

# Instances side by side from x in the row, in the row's orientation
proc place_in_row {row x insts} {
    set y [[$row getBBox] yMin]
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        occupy [$inst getBBox]
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}

# TARGETS
# The base grid: 8 columns at W/8 and 6 rows at H/6 over the core's box, a
# group at each point inside the outline, so on the L outside the
# north-east quarter
set core [$block getCoreArea]
set targets {}
set index 0
for {set row_index 0} {$row_index < 6} {incr row_index} {
    for {set column 0} {$column < 8} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / 8.0}]
        set y [expr {[$core yMin] + ($row_index + 0.5) * [$core dy] / 6.0}]
        if {$outline eq "l" && $column >= 4 && $row_index >= 3} {
            continue
        }
        lappend targets [list [format g%02d $index] $x $y 0 NULL]
        incr index
    }
}

# One group in the middle of each SRAM pin channel, inside its exclusive
# region and a member of the region's group. Its cells take under 2 um2 of
# the channel's 254 um2 of rows, which the wrappers' cells, the registers
# that drive the SRAMs and the taps fill to 9 to 17% once placed.
foreach region [$block getRegions] {
    if {![string match sram_channel_* [$region getName]]} {
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    lappend targets [list [string range [$region getName] 5 end] [$box xCenter] [$box yCenter] 0 $region]
}

# One group at the centre of each unit where fixes are likeliest, from the
# first global placement. A bank's engine leaves out its SRAM and the cells
# of its pin channel.
set units {
    bid_step {u_walker_bid.*} {u_walker_bid.g_slot* u_walker_bid.u_price.*} 0
    offer_step {u_walker_offer.*} {u_walker_offer.g_slot* u_walker_offer.u_price.*} 0
    bid_price {u_walker_bid.u_price.*} {} 0
    offer_price {u_walker_offer.u_price.*} {} 0
    ingest {u_ingest.*} {} 0
    trigger {u_trigger.*} {} 0
    out_arbiter {u_out_arbiter.*} {} 0
    ahb_regs {u_ahb_regs.*} {} 1
    def_crossing {u_def_crossing.*} {} 1
    drop_crossing {u_drop_crossing.*} {} 1
}
for {set bank 0} {$bank < 10} {incr bank} {
    lappend units bank$bank "g_bank\\\[$bank\\\].u_bank.*" "g_bank\\\[$bank\\\].u_bank.u_sram.*" 0
}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[$inst getGroup] ne "NULL"} {
        continue
    }
    foreach {unit pattern exclusions fabric} $units {
        if {![string match $pattern $name]} {
            continue
        }
        set excluded 0
        foreach exclusion $exclusions {
            if {[string match $exclusion $name]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            set box [$inst getBBox]
            lappend unit_x($unit) [$box xCenter]
            lappend unit_y($unit) [$box yCenter]
        }
    }
}
foreach {unit pattern exclusions fabric} $units {
    if {![info exists unit_x($unit)]} {
        error "spare_cells: no cells of unit $unit ($pattern)"
    }
    set count [llength $unit_x($unit)]
    lappend targets [list $unit [expr {[tcl::mathop::+ {*}$unit_x($unit)] / double($count)}] \
        [expr {[tcl::mathop::+ {*}$unit_y($unit)] / double($count)}] $fabric NULL]
}

# FABRIC FLOPS
# The ahb_regs and crossing groups carry a second flop on clk_fabric, and so
# does the group nearest any clk_fabric register left more than 20 um from
# every such group. The bound is 25 um on the placed design; the rest covers
# the moves of placement.
set fabric_aim [expr {20.0 * $dbu}]
set fabric_registers {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && ![[$inst getMaster] isBlock] && [$clock_pin getNet] ne "NULL" &&
        [clock_port [$clock_pin getNet]] eq "clk_fabric"} {
        set box [$inst getBBox]
        lappend fabric_registers [list [$box xCenter] [$box yCenter]]
    }
}
proc nearest_target {x y targets fabric_only} {
    set best -1
    set best_distance 1e18
    set index 0
    foreach target $targets {
        lassign $target group tx ty fabric region
        set distance [expr {hypot($x - $tx, $y - $ty)}]
        if {(!$fabric_only || $fabric) && $distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return [list $best $best_distance]
}
while {1} {
    set worst_distance 0.0
    foreach register $fabric_registers {
        set distance [lindex [nearest_target {*}$register $targets 1] 1]
        if {$distance > $worst_distance} {
            set worst_distance $distance
            set worst $register
        }
    }
    if {$worst_distance <= $fabric_aim} {
        break
    }
    set index [lindex [nearest_target {*}$worst $targets 0] 0]
    if {[lindex $targets $index 3]} {
        break
    }
    lset targets $index 3 1
}

# GROUPS
# Every input on the group's tie-low net; outputs open. The flop takes D
# from the tie, SE from scan_en and CLK from its clock port's own net, so
# that the tree builder clocks it from the free tree; the stitch gives it
# SI and QN. The flops stay without dont_touch, which the tree builder
# refuses on a sink.
set scan_enable [[$block findBTerm scan_en] getNet]
set report_groups {}
foreach target $targets {
    lassign $target group x y fabric region
    set kinds $spare_kinds
    if {$fabric} {
        lappend kinds $fabric_flop_kind
    }
    set insts {}
    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    foreach entry $kinds {
        lassign $entry kind cell count
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spare_cells: no cell $cell"
        }
        for {set n 1} {$n <= $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$n]
            lappend insts $inst
            incr kind_count($kind)
            if {$kind eq "input_tie"} {
                [$inst findITerm L] connect $tie_net
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                set pin [$mterm getName]
                if {$pin eq "SE"} {
                    [$inst findITerm SE] connect $scan_enable
                } elseif {$pin ne "SI"} {
                    [$inst findITerm $pin] connect $tie_net
                }
            }
            if {[string match *flop $kind]} {
                set port [expr {$kind eq "fabric_flop" ? "clk_fabric" : "clk_core"}]
                [$inst findITerm CLK] connect [[$block findBTerm $port] getNet]
            }
        }
    }
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set inside {}
    if {$region ne "NULL"} {
        set box [lindex [$region getBoundaries] 0]
        set inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set region_group [lindex [$region getGroups] 0]
        foreach inst $insts {
            $region_group addInst $inst
        }
    }
    lassign [find_place $x $y $width $inside] row row_x
    place_in_row $row $row_x $insts
    foreach inst $insts {
        if {![is_flop [$inst getMaster]]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    set centre_x [expr {$row_x + $width / 2.0}]
    set centre_y [expr {[[$row getBBox] yMin] + [[$row getBBox] dy] / 2.0}]
    lappend report_groups [list $group [llength $insts] [um $centre_x] [um $centre_y] \
        [um [expr {hypot($centre_x - $x, $centre_y - $y)}]]]
}

# REVISION TIES
# The eight tie-high and tie-low pairs of ID's metal revision, abutted high
# beside low for each bit, in one block at the mean place of the cells that
# read the tie nets. A metal change turns a bit by moving its wire to the
# other cell of the pair.
set revision_cells {}
set reader_x {}
set reader_y {}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {high low} {
        set inst [$block findInst "u_ahb_regs.u_revision.g_bit\[$bit\].u_tie_$side"]
        if {$inst eq "NULL"} {
            error "spare_cells: no revision tie u_ahb_regs.u_revision.g_bit\[$bit\].u_tie_$side"
        }
        lappend revision_cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst} {
                    set box [[$load getInst] getBBox]
                    lappend reader_x [$box xCenter]
                    lappend reader_y [$box yCenter]
                    set revision_net([$net getName]) $net
                }
            }
        }
    }
}
if {[llength [array names revision_net]] != 8} {
    error "spare_cells: [llength [array names revision_net]] revision tie nets have loads, not 8"
}
set width 0
foreach inst $revision_cells {
    incr width [[$inst getMaster] getWidth]
}
set x [expr {[tcl::mathop::+ {*}$reader_x] / double([llength $reader_x])}]
set y [expr {[tcl::mathop::+ {*}$reader_y] / double([llength $reader_y])}]
lassign [find_place $x $y $width] row row_x
place_in_row $row $row_x $revision_cells
foreach inst $revision_cells {
    $inst setDoNotTouch 1
}
foreach name [array names revision_net] {
    $revision_net($name) setDoNotTouch 1
}
set revision_centre [list [um [expr {$row_x + $width / 2.0}]] [um [expr {[[$row getBBox] yMin] + [[$row getBBox] dy] / 2.0}]]]

# REPORT
set report [open $layout_dir/reports/spare_cells.txt w]
set total 0
foreach entry [concat $spare_kinds [list $fabric_flop_kind]] {
    set kind [lindex $entry 0]
    set count [expr {[info exists kind_count($kind)] ? $kind_count($kind) : 0}]
    puts $report [format "kind %-12s %-22s %4d" $kind [lindex $entry 1] $count]
    if {$kind ne "input_tie"} {
        incr total $count
    }
}
set group_count [llength $report_groups]
set channel_count [llength [lsearch -all -index 0 $report_groups channel_*]]
set grid_count [llength [lsearch -all -regexp -index 0 $report_groups {^g\d\d$}]]
puts $report "spares $total and $kind_count(input_tie) input ties in $group_count groups:\
    $grid_count on the grid, $channel_count in the channels, [expr {$group_count - $grid_count - $channel_count}] at the units"
puts $report [format "%-14s %5s %9s %9s %9s" group cells x_um y_um moved_um]
foreach entry $report_groups {
    puts $report [format "%-14s %5d %9.3f %9.3f %9.3f" {*}$entry]
}
puts $report [format "revision ties %d cells at (%.3f, %.3f) um, %d tie nets under dont_touch" \
    [llength $revision_cells] {*}$revision_centre [llength [array names revision_net]]]
close $report
puts "spare_cells: $total spares and $kind_count(input_tie) input ties in $group_count groups, revision ties at ([join $revision_centre {, }]) um"
