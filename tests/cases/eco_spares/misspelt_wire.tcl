# The AO22's hold term written with a net name that nothing drives
lassign $argv patch case_patch
set file [open $patch]
set text [read $file]
close $file
if {[regsub {\.B2 \(clear_n\)} $text {.B2 (clear_nn)} text] != 1} {
    error "misspelt_wire: no .B2 (clear_n) in $patch"
}
set file [open $case_patch w]
puts -nonewline $file $text
close $file
