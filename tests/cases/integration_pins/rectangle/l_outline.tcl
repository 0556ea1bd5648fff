lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# The outline stated as the L, the north-east quarter cut out, in place of
# the rectangle: an OVERLAP polygon of six corners before the end of the
# obstructions, and none other
set size ""
set in_obstructions 0
set changed {}
foreach line $lines {
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    }
    if {$in_obstructions && [regexp {^\s*(LAYER OVERLAP|POLYGON)\s} $line]} {
        continue
    }
    if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
        set half_width [expr {$width / 2}]
        set half_height [expr {$height / 2}]
        lappend changed "    LAYER OVERLAP ;"
        lappend changed "     POLYGON 0 0 0 $height $half_width $height $half_width $half_height $width $half_height $width 0 ;"
    }
    lappend changed $line
}
if {![info exists width]} {
    error "case: no SIZE in $source"
}
set file [open $target w]
puts -nonewline $file [join $changed \n]
close $file
