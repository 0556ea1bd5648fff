# The die redrawn as the L, its north-east quarter cut out, around the
# rectangle's core
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set x [expr {[$die xMax] / $scale}]
set y [expr {[$die yMax] / $scale}]
set core_points [list [expr {[$core xMin] / $scale}] [expr {[$core yMin] / $scale}] [expr {[$core xMax] / $scale}] [expr {[$core yMin] / $scale}] \
    [expr {[$core xMax] / $scale}] [expr {[$core yMax] / $scale}] [expr {[$core xMin] / $scale}] [expr {[$core yMax] / $scale}]]
initialize_floorplan -die_area [list 0 0 $x 0 $x [expr {$y / 2}] [expr {$x / 2}] [expr {$y / 2}] [expr {$x / 2}] $y 0 $y] \
    -core_area $core_points -site [[[lindex [$block getRows] 0] getSite] getName]
