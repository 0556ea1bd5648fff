lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# The M2 obstruction cut to an L: the north-east quarter left open, as the
# L block's abstract leaves its notch
set in_obstructions 0
set layer ""
set cut 0
set changed {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstructions && $layer eq "M2" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]} {
        set middle_x [expr {($left + $right) / 2.0}]
        set middle_y [expr {($bottom + $top) / 2.0}]
        lappend changed "${indent}RECT  $left $bottom $right $middle_y ;"
        lappend changed "${indent}RECT  $left $middle_y $middle_x $top ;"
        incr cut
        continue
    }
    lappend changed $line
}
if {$cut != 1} {
    error "case: $cut obstructions on M2, one expected"
}
set file [open $target w]
puts -nonewline $file [join $changed \n]
close $file
