# The core one row (0.27 um) lower, off the 2.16 um grid of the rows and M4
# tracks
set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::Rect core [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 270}]]
