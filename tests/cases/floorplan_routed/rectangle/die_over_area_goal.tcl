# The die 20 um wider to the east, over the goal of 34,590.8 um2
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect die [$die xMin] [$die yMin] [expr {[$die xMax] + 20 * [$block getDbUnitsPerMicron]}] [$die yMax]]
