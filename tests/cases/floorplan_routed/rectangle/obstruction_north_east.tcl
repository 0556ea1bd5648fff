# A routing obstruction on M5 over the north-east quarter, as the L's notch
# has on every layer
set block [ord::get_db_block]
set core [$block getCoreArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] [$core xCenter] [$core yCenter] [$core xMax] [$core yMax]
