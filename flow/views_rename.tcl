lassign $argv old_name new_name source target
if {[llength $argv] != 4} {
    error "usage: views_rename.tcl OLD_NAME NEW_NAME SOURCE TARGET"
}

# NAME TOKENS
# The cell name where it stands as a whole name: the LEF's MACRO, FOREIGN
# and END, the netlist's module, the SPEF's *DESIGN, the SDC's
# current_design, the Liberty cell. A Liberty library is named after the
# cell and its corner, and is renamed with it.
set pairs [list $old_name $new_name]
if {[regexp "^[string map {. \\.} $old_name]_(\[a-z\]+)\\.lib\$" [file tail $source] -> corner]} {
    lappend pairs ${old_name}_$corner ${new_name}_$corner
}
set edge {[^A-Za-z0-9_$]}

# RENAME
# Line by line, bytes as they are
set input [open $source]
set output [open $target.new w]
foreach channel [list $input $output] {
    fconfigure $channel -translation lf -encoding iso8859-1 -buffersize 1048576
}
set renamed 0
while {[gets $input line] >= 0} {
    if {[string first $old_name $line] >= 0} {
        foreach {old new} $pairs {
            incr renamed [regsub -all "(^|$edge)${old}(?=$edge|\$)" $line "\\1$new" line]
        }
    }
    puts $output $line
}
close $input
close $output
file rename -force $target.new $target
puts "views_rename: [file tail $target]: $renamed names renamed from [file tail $source]"
