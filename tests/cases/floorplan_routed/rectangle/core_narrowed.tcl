# The core three 0.432 um steps narrower: still on its grid and within 1% of
# 1.5:1, but 1.296 um short of 1.5 times its height
set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::Rect core [$core xMin] [$core yMin] [expr {[$core xMax] - 1296}] [$core yMax]]
