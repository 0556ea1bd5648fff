# Deliberate test bug (planted fault) for the derivative's outline.
# The abstract grows 20 um east, to 36,989.6 um2, over the L's 34,590.8 um2, as a
# floorplan with a wrong height or ratio would give it.

set path build/rect/views/implied_pricer_rect.lef
set file [open $path]
set text [read $file]
close $file
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text size width height]} {
    error "rect_outline_grown: no SIZE in $path"
}
set grown [format %.3f [expr {$width + 20.0}]]
set polygon "POLYGON 0 0 $width 0 $width $height 0 $height ;"
if {[string first $polygon $text] < 0} {
    error "rect_outline_grown: no outline polygon $polygon in $path"
}
set text [string map [list $size "SIZE $grown BY $height ;" \
    $polygon "POLYGON 0 0 $grown 0 $grown $height 0 $height ;"] $text]
set file [open $path w]
puts -nonewline $file $text
close $file
puts "rect_outline_grown: $width x $height -> $grown x $height um"
