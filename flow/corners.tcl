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
