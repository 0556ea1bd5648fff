# A wire of a clock net that the edit did not touch, moved by one M5 track
lassign $argv eco_def case_def reports case_reports
file copy -force $reports $case_reports
set input [open $eco_def]
set output [open $case_def w]
set moved 0
set in_net 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*- clknet_leaf_15_clk_fabric } $line]} {
        set in_net 1
    }
    if {$in_net && !$moved && [regexp {^(.*(?:NEW|ROUTED) M5 \( )(-?\d+) (-?\d+)( \) \( \* .*)$} $line -> head x y tail]} {
        set line "$head[expr {$x + 48}] $y$tail"
        set moved 1
    }
    if {$in_net && [regexp {;\s*$} $line]} {
        set in_net 0
    }
    puts $output $line
}
close $input
close $output
if {!$moved} {
    error "held_clock_wire_moved: no M5 wire of clknet_leaf_15_clk_fabric"
}
