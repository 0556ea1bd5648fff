lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# Pad obstructed over the whole L, as M8 is, before the OVERLAP outline
set in_obstructions 0
set layer ""
set copied {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstructions && $layer eq "M8" && [regexp {^\s*RECT\s} $line]} {
        lappend copied $line
    }
}
if {[llength $copied] == 0} {
    error "case: no obstruction on M8"
}
set changed {}
foreach line $lines {
    if {[regexp {^\s*LAYER OVERLAP ;} $line]} {
        lappend changed "    LAYER Pad ;" {*}$copied
    }
    lappend changed $line
}
set file [open $target w]
puts -nonewline $file [join $changed \n]
close $file
