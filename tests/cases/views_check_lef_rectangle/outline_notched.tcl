lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# The OVERLAP outline drawn as an L with the north-east quarter notched out
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "case: no SIZE"
}
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
set l_outline "POLYGON 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height ;"
if {[regsub {POLYGON[^;]*;} $text $l_outline text] != 1} {
    error "case: no OVERLAP polygon"
}
set file [open $target w]
puts -nonewline $file $text
close $file
