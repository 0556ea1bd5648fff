lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# The obstruction on M8 left out, its layer line with it
set in_obstructions 0
set layer ""
set removed 0
set changed {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer eq "M8"} {
        continue
    } elseif {$in_obstructions && $layer eq "M8" && [regexp {^\s*RECT\s} $line]} {
        incr removed
        continue
    }
    lappend changed $line
}
if {$removed == 0} {
    error "case: no obstruction on M8"
}
set file [open $target w]
puts -nonewline $file [join $changed \n]
close $file
