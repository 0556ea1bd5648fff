# The clock-tree buffer that drives the most register clock pins is put back
# to the smallest buffer of its threshold, as if the tree's sizing had been lost
set block [ord::get_db_block]
set leaf NULL
set most 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [llength [$net getITerms]]
    if {$loads > $most} {
        set most $loads
        set leaf $inst
    }
}
if {$leaf eq "NULL"} {
    error "clock slew case: no clock-tree buffer found"
}
set master [[$leaf getMaster] getName]
regsub {^BUFx[0-9]+f?_} $master BUFx2_ master
replace_cell [$leaf getName] $master
puts "clock slew case: [$leaf getName] now $master, driving [expr {$most - 1}] pins"
