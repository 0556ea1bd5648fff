# A hard placement blockage over the north-east quarter, as the L's notch has
set block [ord::get_db_block]
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xCenter] [$core yCenter] [$core xMax] [$core yMax]
