# Deliberate test bug (planted fault) for the derivative's outline.
# The die of the final DEF grows 20 um east, so that it covers 36,989.6 um2,
# over the L's 34,590.8 um2, as a floorplan with a wrong height or ratio would.

set path build/rect/layout/9_final.def
set file [open $path]
set text [read $file]
close $file
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text whole right top]} {
    error "rect_die_grown: no rectangular DIEAREA in $path"
}
set grown "DIEAREA ( 0 0 ) ( [expr {$right + 20000}] $top ) ;"
set text [string map [list $whole $grown] $text]
set file [open $path w]
puts -nonewline $file $text
close $file
puts "rect_die_grown: $whole -> $grown"
