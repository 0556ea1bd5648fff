# One cell of the tree stage a micron squared larger than its master
set name [lindex [dict keys $cells(cts)] 0]
lassign [dict get $cells(cts) $name] master area block
dict set cells(cts) $name [list $master [expr {$area + 1.0}] $block]
