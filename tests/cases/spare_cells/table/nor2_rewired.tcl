set block [ord::get_db_block]

# A free spare NOR of the elbow's middle group takes its input from the group's spare tie-high
set high [$block findInst spare_g10_tie_high_1]
set nor [$block findInst spare_g10_nor2_1]
$high setDoNotTouch 0
$nor setDoNotTouch 0
[$block findNet spare_g10_tie] setDoNotTouch 0
set net [odb::dbNet_create $block case_rewired]
[$high findITerm H] connect $net
set input [$nor findITerm A]
$input disconnect
$input connect $net
