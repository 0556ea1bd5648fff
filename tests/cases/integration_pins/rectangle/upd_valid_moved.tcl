lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# upd_valid 20 um south along the east edge
set in_pin 0
set moved 0
set changed {}
foreach line $lines {
    if {[regexp {^\s*PIN upd_valid\s*$} $line]} {
        set in_pin 1
    } elseif {[regexp {^\s*END upd_valid\s*$} $line]} {
        set in_pin 0
    } elseif {$in_pin && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]} {
        set line [format "%sRECT  %s %.3f %s %.3f ;" $indent $left [expr {$bottom - 20.0}] $right [expr {$top - 20.0}]]
        incr moved
    }
    lappend changed $line
}
if {$moved != 1} {
    error "case: $moved shapes of upd_valid moved, one expected"
}
set file [open $target w]
puts -nonewline $file [join $changed \n]
close $file
