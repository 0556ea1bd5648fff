lassign $argv source target
set input [open $source]
set output [open $target w]

# The first standard-cell instance of the netlist takes another name
set renamed 0
while {[gets $input line] >= 0} {
    if {!$renamed && [regexp {^(\s+\S+_ASAP7_75t_\S+\s+)(\S+)(\s*\(.*)$} $line -> master name rest]} {
        set line "$master${name}_moved$rest"
        set renamed 1
    }
    puts $output $line
}
close $input
close $output
if {!$renamed} {
    error "case: no standard-cell instance"
}
