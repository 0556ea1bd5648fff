set block [ord::get_db_block]

# The tie-high of revision bit 3 two rows up from its tie-low
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\[3\]\.u_tie_high$} [string map {\\ ""} [$inst getName]]]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + 2 * [[$inst getMaster] getHeight]}]
        $inst setPlacementStatus FIRM
    }
}
