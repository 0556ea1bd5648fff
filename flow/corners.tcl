# Databases of the stages after placement
set stage_db(cts)          $layout_dir/6_cts.odb
set stage_db(global_route) $layout_dir/7_groute.odb
set stage_db(detail_route) $layout_dir/8_route.odb
set stage_db(final)        $layout_dir/9_final.odb

# From the clock tree on, setup is timed at the slow corner and hold at the
# fast one in the same session, so that hold repair sees the fast libraries
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    set_dont_use $::dont_use
}

proc read_stage_corners {stage} {
    read_corner_libraries
    read_db $::stage_db($stage)
    set ::clock_tree_built [expr {$stage ne "place"}]
    read_layout_sdc
    source $::env(TECH_DIR)/rc.tcl
    set_wire_rc -clock -layer M5
}

# Stage figures in reports/timing_STAGE.txt: setup at the slow corner, hold
# at the fast one, first as repaired (scan_en free), then as the functional
# mode reads them (scan_en at 0)
proc report_stage {stage} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set figures {}
    foreach view {layout func} {
        if {$view eq "func"} {
            set_case_analysis 0 [get_ports scan_en]
        }
        lappend figures $view [format "wns %.1f tns %.1f hold %.1f" \
            [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    }
    unset_case_analysis [get_ports scan_en]
    set report [open $::layout_dir/reports/timing_$stage.txt w]
    puts $report [format "%-13s cells %6d area_um2 %8.1f  layout: %s  func: %s" $stage $cells $area \
        [dict get $figures layout] [dict get $figures func]]
    close $report
}

# SRAM CLOCK LEAD
# The lead of an SRAM is the mean clock arrival of the registers that drive
# its inputs less its own, on the late arrivals of the fast corner, as the
# clock report reads it on the routed layout. The aim is 3 ps above the
# centre of the 40 to 60 ps window: against the SRAM's derated 55 ps hold,
# an aim of 50 left one SRAM input 11.0 ps at the tree stage, under its
# 12 ps hold margin, as leads come out up to 2.5 ps under the aim there;
# leads came out up to 4.4 ps over it once routed, so 60 stays out of reach.
set sram_lead_aim 53.0

proc fast_arrival {pin_name} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin_name]
    if {![regexp {\(clk_core \^\) r [^:]+:([-0-9.]+)} $text -> arrival]} {
        error "no fast-corner arrival of clk_core at $pin_name"
    }
    return $arrival
}

proc mean_fast_arrival {pin_names} {
    set sum 0.0
    foreach pin_name $pin_names {
        set sum [expr {$sum + [fast_arrival $pin_name]}]
    }
    return [expr {$sum / [llength $pin_names]}]
}

# Clock pins of the registers that drive an SRAM's inputs
proc sram_driving_registers {sram_name} {
    set inputs [get_pins -of_objects [get_cells $sram_name] -filter {direction == input && name != clk}]
    set clock_pins {}
    foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            lappend clock_pins [get_full_name $cell]/CLK
        }
    }
    return $clock_pins
}

proc sram_lead {sram_name clock_pins} {
    return [expr {[mean_fast_arrival $clock_pins] - [fast_arrival $sram_name/clk]}]
}

# Buffers from the SRAM's clock pin back to the tree: the channel buffer,
# delay buffers, repeaters, the tap buffer
proc sram_clock_branch {block sram_name} {
    set branch {}
    set iterm [[$block findInst $sram_name] findITerm clk]
    while {1} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || ![string match sram_clock* [[$driver getInst] getName]]} {
            return $branch
        }
        lappend branch [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
}
