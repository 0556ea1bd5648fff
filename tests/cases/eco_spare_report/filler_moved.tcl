# One filler cell moved by one site
lassign $argv eco_def case_def reports case_reports
file copy -force $reports $case_reports
set input [open $eco_def]
set output [open $case_def w]
set moved 0
while {[gets $input line] >= 0} {
    if {!$moved && [regexp {^(\s*- FILLER\S* FILLER\S+ .*PLACED \( )(-?\d+) (-?\d+)( \).*)$} $line -> head x y tail]} {
        set line "$head[expr {$x + 54}] $y$tail"
        set moved 1
    }
    puts $output $line
}
close $input
close $output
if {!$moved} {
    error "filler_moved: no filler on one line"
}
