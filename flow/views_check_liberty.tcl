foreach name {VIEWS_DIR VIEWS_CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: environment variable $name is not set"
    }
}
set views $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
# The hand-off's cell name; the ECO's views keep the layout's
set cell implied_pricer
if {[info exists ::env(VIEWS_CELL)] && $::env(VIEWS_CELL) ne ""} {
    set cell $::env(VIEWS_CELL)
}
set failed 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failed
}

# PORTS OF THE NETLIST
# From the declarations of the hand-off netlist, bit by bit
set file [open $views/$cell.v]
set ports {}
set buses {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction range high low name]} {
        if {$range eq ""} {
            dict set ports $name $direction
        } else {
            dict set buses $name $direction
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
    if {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7_)} $line]} {
        break
    }
}
close $file
if {[dict size $ports] == 0} {
    fail "no port declarations found in $cell.v"
    exit 1
}

# MODELS
# Each corner's file reads back and holds every port with its direction
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/${cell}_$corner.lib
    if {[get_lib_cells -quiet ${cell}_$corner/$cell] eq ""} {
        fail "$corner: no cell $cell in library ${cell}_$corner"
        continue
    }
    set pins {}
    foreach pin [get_lib_pins ${cell}_$corner/$cell/*] {
        if {[$pin is_bus] || [$pin is_bundle] || [$pin is_pwr_gnd]} {
            continue
        }
        dict set pins [get_name $pin] [get_property $pin direction]
    }
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            fail "$corner: port $name has no pin"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "$corner: pin $name is [dict get $pins $name], the netlist's port is $direction"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $ports $name]} {
            fail "$corner: pin $name is no port of the netlist"
        }
    }
    puts "$corner: [dict size $pins] pins in [file tail $views/${cell}_$corner.lib]"
}

# CORNER ORDER
# The model placed in a one-cell netlist: each output's clock-to-output
# must grow from the fast corner to the slow one. A fast model written with
# the slow corner loaded fails here.
file mkdir $views/check
set wrapper [open $views/check/views_wrapper.v w]
set connections {}
foreach name [concat [dict keys $buses] [lsearch -all -inline -not -regexp [dict keys $ports] {\[}]] {
    lappend connections ".$name\($name\)"
}
puts $wrapper "module views_wrapper ([join [concat [dict keys $buses] [lsearch -all -inline -not -regexp [dict keys $ports] {\[}]] {, }]);"
dict for {name direction} $buses {
    set bits [lsearch -all -inline -glob [dict keys $ports] "$name\\\[*"]
    puts $wrapper "  $direction \[[expr {[llength $bits] - 1}]:0\] $name;"
}
dict for {name direction} $ports {
    if {![string match {*\[*} $name]} {
        puts $wrapper "  $direction $name;"
    }
}
puts $wrapper "  $cell u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $views/check/views_wrapper.v
link_design views_wrapper
# Only arrivals are read, so one period serves both clocks. The clocks are
# propagated, so that the model adds its own clock tree to every arc.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]
set_output_delay 0 -clock clk_core [all_outputs]

set compared 0
set latest {}
foreach port [get_ports -filter "direction == output" *] {
    set arrivals {}
    foreach corner $corners {
        set ends [find_timing_paths -to $port -path_delay max -corner $corner]
        if {[llength $ends] == 1} {
            dict set arrivals $corner [[lindex $ends 0] data_arrival_time]
        }
    }
    if {[dict size $arrivals] == 0} {
        continue
    }
    if {[dict size $arrivals] != [llength $corners]} {
        fail "[get_name $port]: timed at [dict keys $arrivals] only"
        continue
    }
    incr compared
    dict for {corner arrival} $arrivals {
        if {![dict exists $latest $corner] || $arrival > [dict get $latest $corner]} {
            dict set latest $corner $arrival
        }
    }
    foreach {faster slower} {fast typical typical slow fast slow} {
        if {[dict exists $arrivals $faster] && [dict exists $arrivals $slower] &&
            [dict get $arrivals $faster] >= [dict get $arrivals $slower]} {
            fail [format "%s: clock to output %.1f ps at %s, not below %.1f ps at %s" [get_name $port] \
                [expr {[dict get $arrivals $faster] * 1e12}] $faster [expr {[dict get $arrivals $slower] * 1e12}] $slower]
        }
    }
}
if {$compared == 0} {
    fail "no output is timed in the models"
}

dict for {corner arrival} $latest {
    puts [format "%s: latest clock to output %.1f ps" $corner [expr {$arrival * 1e12}]]
}
puts "views_check_liberty: [dict size $ports] ports, [llength $corners] corners, $compared outputs timed at each"
if {$failed} {
    puts "views_check_liberty: FAIL ($failed)"
    exit 1
}
puts "views_check_liberty: pass"
