# One cell that placement already had with the same master, a micron squared
# larger than its master in the tree stage's list: the tree stage no longer
# adds up. A cell that the tree stage adds or resizes would bring the extra
# area in as its own change and leave the next stage to fail.
set found 0
foreach name [dict keys $cells(cts)] {
    if {[dict exists $cells(place) $name] &&
            [lindex [dict get $cells(place) $name] 0] eq [lindex [dict get $cells(cts) $name] 0]} {
        set found 1
        break
    }
}
if {!$found} {
    error "cells_area_off: no cell of the tree stage has the master it had at placement"
}
lassign [dict get $cells(cts) $name] master area block
dict set cells(cts) $name [list $master [expr {$area + 1.0}] $block]
