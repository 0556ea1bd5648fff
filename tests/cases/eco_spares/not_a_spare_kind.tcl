# The patch's NOR2 written as an OR2, a cell that no spare group holds
lassign $argv patch case_patch
set file [open $patch]
set text [read $file]
close $file
if {[regsub {NOR2x1_ASAP7_75t_L u_drop_seen} $text {OR2x2_ASAP7_75t_L u_drop_seen} text] != 1} {
    error "not_a_spare_kind: no u_drop_seen in $patch"
}
set file [open $case_patch w]
puts -nonewline $file $text
close $file
