lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# upd_ready 20 um east along the notch's horizontal edge
set in_pin 0
set moved 0
set changed {}
foreach line $lines {
    if {[regexp {^\s*PIN upd_ready\s*$} $line]} {
        set in_pin 1
    } elseif {[regexp {^\s*END upd_ready\s*$} $line]} {
        set in_pin 0
    } elseif {$in_pin && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]} {
        set line [format "%sRECT  %.3f %s %.3f %s ;" $indent [expr {$left + 20.0}] $bottom [expr {$right + 20.0}] $top]
        incr moved
    }
    lappend changed $line
}
if {$moved != 1} {
    error "case: $moved shapes of upd_ready moved, one expected"
}
set file [open $target w]
puts -nonewline $file [join $changed \n]
close $file
