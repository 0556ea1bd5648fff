set chain 7

# The clock gate before the chain's first flop that has one, found back
# through the clock buffers
set names {}
set file [open $chain_list]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq $chain} {
        lappend names [lindex $line 2]
    }
}
close $file
set block [ord::get_db_block]
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}
foreach inst [$block getInsts] {
    set flop_named([string map {\\ ""} [$inst getName]]) $inst
}
set gate NULL
foreach name $names {
    set candidate [clock_gate_of $flop_named($name)]
    if {$candidate ne "NULL"} {
        set gate $candidate
        break
    }
}
if {$gate eq "NULL"} {
    error "scan case: no clock gate before a flop of chain $chain"
}

# Its test enable on a tie cell in place of scan_en
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set tie_net [odb::dbNet_create $block scan_case_tie_low]
[$tie findITerm L] connect $tie_net
set test_enable [$gate findITerm SE]
$test_enable disconnect
$test_enable connect $tie_net
puts "scan case: [$gate getName] before $name has SE tied low"
