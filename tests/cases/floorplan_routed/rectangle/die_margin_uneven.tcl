# The die 0.432 um wider to the east only, within the area goal, so the core
# no longer sits in it by the same margin on each side
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect die [$die xMin] [$die yMin] [expr {[$die xMax] + 432}] [$die yMax]]
