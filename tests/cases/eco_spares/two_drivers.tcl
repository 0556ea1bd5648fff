# Two patch cells written to drive one net
lassign $argv patch case_patch
set file [open $patch]
set text [read $file]
close $file
if {[regsub {\.Y \(dropped_kept\)} $text {.Y (drop_seen)} text] != 1} {
    error "two_drivers: no .Y (dropped_kept) in $patch"
}
set file [open $case_patch w]
puts -nonewline $file $text
close $file
