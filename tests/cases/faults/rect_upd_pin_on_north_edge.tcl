# Deliberate test bug (planted fault) for the derivative's pin sides.
# The abstract puts upd_valid on the north edge, where the decoder does not abut.

set path build/rect/views/implied_pricer_rect.lef
set file [open $path]
set text [read $file]
close $file
set pattern {(PIN upd_valid\n(?:[^\n]*\n)*?\s*RECT\s+)[0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+ ;}
if {![regexp $pattern $text whole head]} {
    error "rect_upd_pin_on_north_edge: no shape of upd_valid in $path"
}
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "rect_upd_pin_on_north_edge: no SIZE in $path"
}
set moved "${head}150.012 [format %.3f [expr {$height - 0.084}]] 150.036 $height ;"
set text [string map [list $whole $moved] $text]
set file [open $path w]
puts -nonewline $file $text
close $file
puts "rect_upd_pin_on_north_edge: upd_valid moved to (150.024, $height)"
