lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# The first shape of the first pin one M4 track (0.048 um) to the north
set changed {}
set moved 0
set in_pin 0
foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
        set in_pin 1
    }
    if {$in_pin && !$moved && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head left bottom right top tail]} {
        set line "$head$left [format %g [expr {$bottom + 0.048}]] $right [format %g [expr {$top + 0.048}]]$tail"
        set moved 1
    }
    lappend changed $line
}
if {!$moved} {
    error "case: no pin shape"
}
set file [open $target w]
puts -nonewline $file [join $changed \n]
close $file
