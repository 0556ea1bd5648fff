set block [ord::get_db_block]
set core [$block getCoreArea]
set half_height [expr {[$core dy] / 2}]
set midx [expr {([$core xMin] + [$core xMax]) / 2}]
set midy [expr {([$core yMin] + [$core yMax]) / 2}]

# South-west cells moved north into the north-west quarter
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xCenter] < $midx && [$box yCenter] < $midy} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + $half_height}]
    }
}
