lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# The first upd_ pin's shapes moved from the east edge to the west edge
set pin ""
set moved 0
set changed {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin [expr {$moved == 0 && [string match upd_* $name] ? $name : ""}]
    } elseif {$pin ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]} {
        set line "${indent}RECT  0 $bottom [format %g [expr {$right - $left}]] $top ;"
    } elseif {$pin ne "" && [regexp "^\\s*END $pin\\s*\$" $line]} {
        set moved 1
        set pin ""
    }
    lappend changed $line
}
if {!$moved} {
    error "case: no upd_ pin"
}
set file [open $target w]
puts -nonewline $file [join $changed \n]
close $file
