lassign $argv source target

# One constraint more at the end of the functional mode's SDC
file copy -force $source $target
set file [open $target a]
puts $file {set_false_path -from [get_ports rst_core_n]}
close $file
