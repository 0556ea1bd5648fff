if {[llength $argv] < 4 || [llength $argv] % 2 != 0} {
    error "usage: views_rename_check.tcl OLD_NAME NEW_NAME BUILT RENAMED ..."
}
set argv [lassign $argv old_name new_name]
set failed 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failed
}

# NAME TOKENS
# The cell name where it stands as a whole name, and in a Liberty the
# library named after the cell and its corner
proc name_pairs {file} {
    set pairs [list $::old_name $::new_name]
    if {[regexp "^[string map {. \\.} $::old_name]_(\[a-z\]+)\\.lib\$" [file tail $file] -> corner]} {
        lappend pairs ${::old_name}_$corner ${::new_name}_$corner
    }
    return $pairs
}
set edge {[^A-Za-z0-9_$]}

# LINE BY LINE
# Each line of the renamed view, with its new name tokens put back to the
# old, must be the line of the view as built. The renamed view holds the
# old name nowhere, and the view as built never holds the new name.
foreach {built renamed} $argv {
    set missing 0
    foreach path [list $built $renamed] {
        if {![file isfile $path]} {
            fail "[file tail $path]: no such file ($path)"
            set missing 1
        }
    }
    if {$missing} {
        continue
    }
    set pairs [name_pairs $built]
    set old_tokens [lmap {old new} $pairs {set old}]
    set new_tokens [lmap {old new} $pairs {set new}]
    set a [open $built]
    set b [open $renamed]
    foreach channel [list $a $b] {
        fconfigure $channel -translation lf -encoding iso8859-1 -buffersize 1048576
    }
    set name [file tail $renamed]
    set number 0
    set replaced 0
    set differences 0
    while {1} {
        set length_a [gets $a line_a]
        set length_b [gets $b line_b]
        if {$length_a < 0 || $length_b < 0} {
            if {$length_a >= 0 || $length_b >= 0} {
                fail "$name: [expr {$length_a < 0 ? "longer" : "shorter"}] than [file tail $built], from line [expr {$number + 1}]"
                incr differences
            }
            break
        }
        incr number
        if {[string first $old_name $line_a] >= 0 || [string first $old_name $line_b] >= 0 ||
            [string first $new_name $line_a] >= 0 || [string first $new_name $line_b] >= 0} {
            foreach token $new_tokens {
                if {[regexp "(^|$edge)${token}(?=$edge|\$)" $line_a]} {
                    fail "[file tail $built] line $number: holds the new name $token already"
                    incr differences
                }
            }
            foreach token $old_tokens {
                if {[regexp "(^|$edge)${token}(?=$edge|\$)" $line_b]} {
                    fail "$name line $number: keeps the name $token"
                    incr differences
                }
            }
            foreach {old new} $pairs {
                incr replaced [regsub -all "(^|$edge)${new}(?=$edge|\$)" $line_b "\\1$old" line_b]
            }
        }
        if {$line_a ne $line_b} {
            incr differences
            if {$differences <= 5} {
                fail "$name line $number differs in more than the cell name: '[string range $line_b 0 119]'\
                    against '[string range $line_a 0 119]'"
            }
        }
    }
    close $a
    close $b
    if {$differences > 5} {
        fail "$name: $differences differences in all"
    }
    # A change of line ends or a last line's end shows in the size
    set growth [expr {[string length $new_name] - [string length $old_name]}]
    if {$differences == 0 && [file size $renamed] - [file size $built] != $replaced * $growth} {
        fail "$name: [file size $renamed] bytes, [file size $built] as built with $replaced names of $growth bytes more"
        incr differences
    }
    if {$differences == 0} {
        puts "views_rename_check: $name: $number lines, $replaced names, the same as [file tail $built] otherwise"
    }
}
if {$failed} {
    puts "views_rename_check: FAIL ($failed)"
    exit 1
}
puts "views_rename_check: pass, [expr {[llength $argv] / 2}] views"
