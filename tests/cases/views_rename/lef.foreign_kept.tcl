lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# FOREIGN left on the layout's name, so the LEF names a GDS cell that the
# renamed GDS does not hold
if {[regsub -line {^(\s*FOREIGN\s+)\S+} $text {\1implied_pricer} text] != 1} {
    error "case: no FOREIGN line"
}
set file [open $target w]
puts -nonewline $file $text
close $file
