# Deliberate test bug (planted fault) for the derivative's renamed views.
# The abstract's FOREIGN keeps the design's own name, so a chip's GDS merge would look
# for a cell implied_pricer that the derivative's GDS does not hold.

set path build/rect/views/implied_pricer_rect.lef
set file [open $path]
set text [read $file]
close $file
if {[regsub {FOREIGN implied_pricer_rect } $text {FOREIGN implied_pricer } text] != 1} {
    error "rect_lef_foreign_not_renamed: no FOREIGN implied_pricer_rect in $path"
}
set file [open $path w]
puts -nonewline $file $text
close $file
puts "rect_lef_foreign_not_renamed: FOREIGN left on implied_pricer"
