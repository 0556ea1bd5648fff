# Arguments: edited DEF, DEF of the scratch route, changed net list, output DEF
lassign $argv edit_def routed_def changed_list output_def

set changed [dict create]
set file [open $changed_list]
foreach line [split [string trim [read $file]] \n] {
    dict set changed [lindex $line 0] 1
}
close $file

# A net's entry in the NETS section, from its "- name" line to the line that ends it
proc net_entries {def wanted} {
    set entries [dict create]
    set file [open $def]
    set in_nets 0
    set name ""
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS \d+ ;} $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {$name eq "" && [regexp {^\s*- (\S+)} $line -> found]} {
            set found [string map {\\ ""} $found]
            if {[dict exists $wanted $found]} {
                set name $found
                set entry {}
            }
        }
        if {$name ne ""} {
            lappend entry $line
            if {[regexp {;\s*$} $line]} {
                dict set entries $name $entry
                set name ""
            }
        }
    }
    close $file
    return $entries
}

# Pins of an entry, which the scratch route must not have changed
proc entry_pins {entry} {
    set text [join $entry " "]
    regexp {^(.*?)\+ (USE|ROUTED)} $text -> text
    return [lsort [regexp -all -inline {\( [^)]+ \)} $text]]
}

# SPLICE
# The edited DEF as it stands, with each changed net's entry taken from the
# scratch route, which holds its new wires
set routed [net_entries $routed_def $changed]
set edited [net_entries $edit_def $changed]
dict for {name unused} $changed {
    if {![dict exists $routed $name] || ![dict exists $edited $name]} {
        error "eco_splice: net $name is missing from a DEF"
    }
    if {[entry_pins [dict get $routed $name]] ne [entry_pins [dict get $edited $name]]} {
        error "eco_splice: net $name has other pins in the scratch route"
    }
}

set input [open $edit_def]
set output [open $output_def w]
set in_nets 0
set skipping 0
set spliced 0
while {[gets $input line] >= 0} {
    if {$skipping} {
        if {[regexp {;\s*$} $line]} {
            set skipping 0
        }
        continue
    }
    if {!$in_nets} {
        set in_nets [regexp {^NETS \d+ ;} $line]
    } elseif {[string match "END NETS*" $line]} {
        set in_nets 0
    } elseif {[regexp {^\s*- (\S+)} $line -> found] && [dict exists $changed [string map {\\ ""} $found]]} {
        puts $output [join [dict get $routed [string map {\\ ""} $found]] \n]
        incr spliced
        set skipping [expr {![regexp {;\s*$} $line]}]
        continue
    }
    puts $output $line
}
close $input
close $output
if {$spliced != [dict size $changed]} {
    error "eco_splice: $spliced of [dict size $changed] changed nets spliced"
}
puts "eco_splice: $spliced nets take the scratch route's wires"
