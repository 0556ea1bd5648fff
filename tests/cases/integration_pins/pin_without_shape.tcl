lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# upd_valid keeps its name, direction and port, but loses its rectangle
set in_pin 0
set dropped 0
set changed {}
foreach line $lines {
    if {[regexp {^\s*PIN upd_valid\s*$} $line]} {
        set in_pin 1
    } elseif {[regexp {^\s*END upd_valid\s*$} $line]} {
        set in_pin 0
    } elseif {$in_pin && [regexp {^\s*RECT\s} $line]} {
        incr dropped
        continue
    }
    lappend changed $line
}
if {$dropped != 1} {
    error "case: $dropped shapes of upd_valid dropped, one expected"
}
set file [open $target w]
puts -nonewline $file [join $changed \n]
close $file
