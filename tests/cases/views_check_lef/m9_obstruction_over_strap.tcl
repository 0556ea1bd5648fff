lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# The first shape of VDD obstructed again on its own layer
set section ""
set strap ""
foreach line $lines {
    if {[regexp {^\s*PIN VDD\s*$} $line]} {
        set section pin
    } elseif {$section eq "pin" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$section eq "pin" && $strap eq "" && [regexp {^\s*RECT\s} $line]} {
        set strap [list $layer [string trim $line]]
    } elseif {[regexp {^\s*END VDD\s*$} $line]} {
        set section ""
    }
}
if {$strap eq ""} {
    error "case: no shape of VDD"
}
lassign $strap layer rect
set in_obstructions 0
set added 0
set changed {}
foreach line $lines {
    lappend changed $line
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp "^\\s*LAYER $layer ;" $line]} {
        lappend changed "     $rect"
        incr added
    }
}
if {$added != 1} {
    error "case: $added obstructions over VDD added, one expected"
}
set file [open $target w]
puts -nonewline $file [join $changed \n]
close $file
