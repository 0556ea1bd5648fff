# The core one site (0.054 um) narrower, off the 0.432 um grid of the sites
# and M5 tracks
set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::Rect core [$core xMin] [$core yMin] [expr {[$core xMax] - 54}] [$core yMax]]
