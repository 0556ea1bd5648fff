lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# The cell renamed, its library left on the layout's name, which the L
# block's slow library holds as well
if {[regsub -line {^library \(\S+\)} $text {library (implied_pricer_slow)} text] != 1} {
    error "case: no library line"
}
set file [open $target w]
puts -nonewline $file $text
close $file
