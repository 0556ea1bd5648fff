# SETTINGS FROM THE MAKEFILE
foreach name {TECH_DIR NETLIST SDC_FUNC LAYOUT_DIR LAYOUT_THREADS LAYOUT_SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "layout: environment variable $name is not set"
    }
}
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir/reports
set_thread_count $::env(LAYOUT_THREADS)

# TECHNOLOGY
source $::env(TECH_DIR)/tech.tcl

# Stage databases in flow order
set stage_db(floorplan)   $layout_dir/1_floorplan.odb
set stage_db(pdn)         $layout_dir/2_pdn.odb
set stage_db(scan_swap)   $layout_dir/3_scan_swap.odb
set stage_db(scan_stitch) $layout_dir/4_scan_stitch.odb
set stage_db(place)       $layout_dir/5_place.odb

# Synchronizer stages stay plain flops: the two stages of every sync_2ff and
# the asynchronous pair of every reset_sync
set sync_stage_patterns {*u_sync_*.stage_first* *u_sync_*.stage_second* *.sync_first* *.sync_second*}

# CELL SETTINGS
# Outline, pins and SRAM rows of the cell being built
source $::env(LAYOUT_SETTINGS)
if {$outline ni {l rectangle}} {
    error "layout: outline $outline in $::env(LAYOUT_SETTINGS) is neither l nor rectangle"
}

# Core outline figures shared by the stages
set core_margin 2.16
set target_utilization 0.52
set quarter_utilization_limit 0.60
set place_density 0.60

# The layout reads the func SDC with scan_en free, so that repair buffers
# scan_en and shift paths are timed; sign-off holds it at 0
proc read_layout_sdc {} {
    set ::flow_scan_free 1
    read_sdc $::env(SDC_FUNC)
}

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    set_dont_use $::dont_use
}

proc read_design {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_libraries
    read_verilog $::env(NETLIST)
    link_design implied_pricer
    hold_revision_ties
    read_layout_sdc
    source $::env(TECH_DIR)/rc.tcl
}

# The metal revision's tie cells and their nets stay as synthesized from the
# first stage on. Repair would otherwise put ties of its own in their place
# and drop the unread cell of each pair.
proc hold_revision_ties {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {*u_revision.*} [$inst getName]]} {
            continue
        }
        $inst setDoNotTouch 1
        incr held
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 1
            }
        }
    }
    if {$held != 16} {
        error "read_design: $held revision tie cells in the netlist, not 16"
    }
}

proc read_stage {stage} {
    read_libraries
    read_db $::stage_db($stage)
    read_layout_sdc
    source $::env(TECH_DIR)/rc.tcl
}

# Scan twin of a plain flop master, or "" for a flop without one.
# DFFHQx4 has Q, its twin only QN: the swap adds an inverter behind it.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    if {[regexp {^DFFHQx4_ASAP7_75t_(.*)$} $master_name -> vt]} {
        return SDFHx4_ASAP7_75t_$vt
    }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
        return SDFLx${drive}_ASAP7_75t_$vt
    }
    if {[regexp {^DFFLQx4_ASAP7_75t_(.*)$} $master_name -> vt]} {
        return SDFLx4_ASAP7_75t_$vt
    }
    return ""
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_sync_stage {inst_name} {
    foreach pattern $::sync_stage_patterns {
        if {[string match $pattern $inst_name]} {
            return 1
        }
    }
    return 0
}

# Index of a point on a Hilbert curve over a 1024 x 1024 grid: flops that are
# near on the curve are near on the die, so cut pieces of it make short chains
proc hilbert_index {x y} {
    set index 0
    for {set s 512} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {1023 - $x}]
                set y [expr {1023 - $y}]
            }
            set swap $x
            set x $y
            set y $swap
        }
    }
    return $index
}

# Quarters of the core's bounding box as {name llx lly urx ury} in microns.
# On the L the north-east one is the notch, and comes last.
proc core_quarters {block} {
    set scale [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set llx [expr {[$core xMin] / double($scale)}]
    set lly [expr {[$core yMin] / double($scale)}]
    set urx [expr {[$core xMax] / double($scale)}]
    set ury [expr {[$core yMax] / double($scale)}]
    set midx [expr {($llx + $urx) / 2.0}]
    set midy [expr {($lly + $ury) / 2.0}]
    if {$::outline eq "rectangle"} {
        return [list \
            [list north_west $llx $midy $midx $ury] \
            [list south_west $llx $lly $midx $midy] \
            [list south_east $midx $lly $urx $midy] \
            [list north_east $midx $midy $urx $ury]]
    }
    return [list \
        [list west_arm $llx $midy $midx $ury] \
        [list elbow $llx $lly $midx $midy] \
        [list east_arm $midx $lly $urx $midy] \
        [list notch $midx $midy $urx $ury]]
}

# Quarters that hold the block: all four of the rectangle, three of the L
proc placed_quarters {block} {
    set quarters [core_quarters $block]
    if {$::outline eq "l"} {
        return [lrange $quarters 0 2]
    }
    return $quarters
}
