lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# The abstract 10% taller than the die, over the L block's area
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "case: no SIZE"
}
regsub {SIZE\s+\S+\s+BY\s+\S+\s*;} $text "SIZE $width BY [format %g [expr {$height * 1.1}]] ;" text
set file [open $target w]
puts -nonewline $file $text
close $file
