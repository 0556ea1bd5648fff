foreach name {TECH_DIR LAYOUT_DIR VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl
set views $::env(VIEWS_DIR)
set failed 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failed
}

# PORTS OF THE NETLIST
# The hand-off netlist on the kit's cells, read in a fresh session
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $views/implied_pricer.v
link_design implied_pricer
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}

# ABSTRACT
read_lef $views/implied_pricer.lef
set abstract NULL
foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster implied_pricer]
    if {$master ne "NULL"} {
        set abstract $master
    }
}
if {$abstract eq "NULL"} {
    fail "no macro implied_pricer in [file tail $views/implied_pricer.lef]"
    exit 1
}

# Signal pins equal the ports, with their directions; the supplies come on top
set pins {}
foreach mterm [$abstract getMTerms] {
    set name [$mterm getName]
    switch [$mterm getSigType] {
        POWER - GROUND {
            dict set supplies $name [$mterm getSigType]
        }
        default {
            dict set pins $name [$mterm getIoType]
            if {![dict exists $ports $name]} {
                fail "pin $name is no port of the netlist"
            } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
                fail "pin $name is [$mterm getIoType] in the abstract, [dict get $ports $name] in the netlist"
            }
        }
    }
}
foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
        fail "port $name has no pin in the abstract"
    }
}
if {![info exists supplies] || [lsort [dict values $supplies]] ne {GROUND POWER}} {
    fail "the abstract needs one power and one ground pin"
}

# OUTLINE
# The layout's die, as its DEF states it, is the reference for the L
set file [open $::env(LAYOUT_DIR)/9_final.def]
while {[gets $file line] >= 0 && ![regexp {^DIEAREA (.*);} $line -> die_text]} {}
close $file
if {![info exists die_text]} {
    fail "no DIEAREA in the layout's DEF"
    exit 1
}
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set die [regsub -all {[()]} $die_text ""]
set xs {}
set ys {}
foreach {x y} $die {
    lappend xs $x
    lappend ys $y
}
set die_right [tcl::mathfunc::max {*}$xs]
set die_top [tcl::mathfunc::max {*}$ys]
set notch_left [lindex [lsort -integer [lsearch -all -inline -not $xs $die_right]] end]
set notch_bottom [lindex [lsort -integer [lsearch -all -inline -not $ys $die_top]] end]
if {[$abstract getWidth] != $die_right || [$abstract getHeight] != $die_top} {
    fail "abstract size [$abstract getWidth] x [$abstract getHeight] against the die $die_right x $die_top"
}

# Obstructions stay out of the notch and cover the rest of the die on each layer
set covered {}
foreach box [$abstract getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom} {
        fail "obstruction on $layer reaches into the notch: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    dict incr covered $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set outline_area [expr {$die_right * $die_top - ($die_right - $notch_left) * ($die_top - $notch_bottom)}]
dict for {layer area} $covered {
    if {$area != $outline_area} {
        fail "obstructions on $layer cover $area of the L's $outline_area dbu2"
    }
}
if {[dict size $covered] == 0} {
    fail "the abstract has no obstruction"
}

# The kit's technology LEF has no OVERLAP layer, so the reader drops the
# outline polygon with a warning; it is compared here as text
set file [open $views/implied_pricer.lef]
set text [read $file]
close $file
if {![regexp {LAYER OVERLAP ;\s*POLYGON([^;]*);} $text -> polygon]} {
    fail "no OVERLAP polygon in the abstract"
} elseif {[lmap value $polygon {expr {round($value * $scale)}}] ne [lmap value $die {expr {int($value)}}]} {
    fail "OVERLAP polygon $polygon differs from the die $die"
}

# Pin shapes lie inside the L
foreach mterm [$abstract getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom} {
                fail "pin [$mterm getName] has a shape in the notch"
            }
        }
    }
}

set signal_count [dict size $pins]
puts [format "views_check_lef: %d signal pins against %d ports, %d layers obstructed over the L, notch from (%.3f, %.3f)" \
    $signal_count [dict size $ports] [dict size $covered] [expr {$notch_left / double($scale)}] \
    [expr {$notch_bottom / double($scale)}]]
if {$failed} {
    puts "views_check_lef: FAIL ($failed)"
    exit 1
}
puts "views_check_lef: pass"
