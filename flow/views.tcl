foreach name {TECH_DIR LAYOUT_DIR VIEWS_DIR VIEWS_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: environment variable $name is not set"
    }
}
set_thread_count $::env(VIEWS_THREADS)
source $::env(TECH_DIR)/tech.tcl
set views $::env(VIEWS_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/9_final.odb
set block [ord::get_db_block]

# NETLISTS
# Functional netlist without the physical-only cells, and the full one with supplies
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $views/implied_pricer.v
write_verilog -include_pwr_gnd $views/implied_pricer_pg.v

# ABSTRACT
# Every layer in use is blocked over the whole block: its signal layers are
# full, and the top routes over it on no layer
write_abstract_lef -bloat_occupied_layers $views/implied_pricer_rectangle.lef

# L OUTLINE
# The writer gives the bounding box. The north-east notch is taken out of
# every obstruction and the outline is added on the OVERLAP layer, so the
# notch stays free for the decoder's cells and wires. The outline goes last:
# OpenROAD's reader drops the rest of an OBS section after a layer that the
# technology lacks, and the kit's technology LEF has no OVERLAP layer.
set scale [$block getDbUnitsPerMicron]
set outline [lmap point [[$block getDieAreaPolygon] getPoints] {
    lmap coordinate $point {expr {$coordinate / double($scale)}}
}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($scale)}]
set die_top [expr {[$die yMax] / double($scale)}]
set notch {}
foreach point $outline {
    lassign $point x y
    if {$x > [$die xMin] / double($scale) && $x < $die_right && $y > [$die yMin] / double($scale) && $y < $die_top} {
        lappend notch $point
    }
}
if {[llength $outline] != 6 || [llength $notch] != 1 || [list $die_right $die_top] in $outline} {
    error "views: the die is not an L with its north-east quarter notched out: $outline"
}
lassign [lindex $notch 0] notch_left notch_bottom

# Parts of a rectangle outside the notch: below it, and left of it
proc outside_notch {left bottom right top} {
    set parts {}
    if {$right <= $::notch_left || $top <= $::notch_bottom} {
        return [list [list $left $bottom $right $top]]
    }
    if {$bottom < $::notch_bottom} {
        lappend parts [list $left $bottom $right $::notch_bottom]
    }
    if {$left < $::notch_left} {
        lappend parts [list $left [expr {max($bottom, $::notch_bottom)}] $::notch_left $top]
    }
    return $parts
}

set file [open $views/implied_pricer_rectangle.lef]
set lines [split [read $file] \n]
close $file
set shaped {}
set in_obstructions 0
set clipped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    }
    if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
        lappend shaped "    LAYER OVERLAP ;"
        lappend shaped "     POLYGON [join [lmap point $outline {format {%g %g} {*}$point}]] ;"
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]} {
        foreach part [outside_notch $left $bottom $right $top] {
            lappend shaped "${indent}RECT  [join [lmap value $part {format %g $value}]] ;"
        }
        incr clipped
        continue
    }
    lappend shaped $line
}
if {$clipped == 0} {
    error "views: no obstruction found in the abstract"
}
set file [open $views/implied_pricer.lef w]
puts -nonewline $file [join $shaped \n]
close $file
file delete $views/implied_pricer_rectangle.lef
puts "views: abstract with the L outline, $clipped obstructions clipped to the notch at ($notch_left, $notch_bottom)"
