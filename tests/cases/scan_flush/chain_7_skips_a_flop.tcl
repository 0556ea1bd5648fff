set chain 7
set position 500

# Flops at the position and the one after, by their names in the chain list
set names {}
set file [open $chain_list]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq $chain && [lindex $line 1] in [list $position [expr {$position + 1}]]} {
        lappend names [lindex $line 2]
    }
}
close $file
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] in $names} {
        dict set flops [string map {\\ ""} [$inst getName]] $inst
    }
}

# The next flop takes the skipped flop's scan input
lassign $names skipped next
set skipped_input [[[dict get $flops $skipped] findITerm SI] getNet]
set next_input [[dict get $flops $next] findITerm SI]
$next_input disconnect
$next_input connect $skipped_input
puts "scan case: $next takes the scan input of $skipped"
