# SRAM input slack: the worst setup and hold slack on the SRAMs' input pins
# at one corner, in the functional mode, with the extracted parasitics, and
# the whole report of the worst hold path and the worst setup path, whose
# "library hold time" and "library setup time" lines show the SRAM's check
# as the SDC derates it.
#
# One corner a session, as sign-off times it. Environment:
#   TECH_DIR             generated technology set-up (tech.tcl)
#   SRAM_SLACK_DATABASE  routed database (.odb)
#   SRAM_SLACK_SPEF      its extraction
#   SRAM_SLACK_SDC       the func mode's SDC
#   SRAM_SLACK_CORNER    slow, typical or fast
#   SRAM_SLACK_OUTPUT    the report to write
# The script stops with an error, and writes no figures, where a variable or
# file is missing, where no SRAM input pin is found, or where a pin has no
# timed path.
foreach name {TECH_DIR SRAM_SLACK_DATABASE SRAM_SLACK_SPEF SRAM_SLACK_SDC SRAM_SLACK_CORNER SRAM_SLACK_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "sram_input_slack: environment variable $name is not set"
    }
}
foreach name {SRAM_SLACK_DATABASE SRAM_SLACK_SPEF SRAM_SLACK_SDC} {
    if {![file readable $::env($name)]} {
        error "sram_input_slack: no file $::env($name) ($name)"
    }
}
source $::env(TECH_DIR)/tech.tcl
set corner $::env(SRAM_SLACK_CORNER)
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
    error "sram_input_slack: corner $corner is not slow, typical or fast"
}
set_cmd_units -time ps
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(SRAM_SLACK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SRAM_SLACK_SDC)
source $::env(TECH_DIR)/rc.tcl
read_spef $::env(SRAM_SLACK_SPEF)

# Every input pin of every SRAM but its clock
set pins {}
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin name] ne "clk"} {
            lappend pins $pin
        }
    }
}
if {[llength $pins] == 0} {
    error "sram_input_slack: no SRAM input pins in $::env(SRAM_SLACK_DATABASE)"
}

set report [open $::env(SRAM_SLACK_OUTPUT) w]
puts $report "corner $corner, func mode ([file tail $::env(SRAM_SLACK_SDC)]), parasitics [file tail $::env(SRAM_SLACK_SPEF)]"
puts $report "[llength $pins] SRAM input pins"
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "sram_input_slack: no $check path into an SRAM input"
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    if {![string is double -strict $slack]} {
        error "sram_input_slack: $check slack is not a number: $slack"
    }
    # Every pin must be timed: an unconstrained pin has no path
    set untimed 0
    foreach pin $pins {
        if {[llength [find_timing_paths -to $pin -path_delay $delay]] == 0} {
            incr untimed
        }
    }
    if {$untimed > 0} {
        error "sram_input_slack: $untimed SRAM input pins have no $check path"
    }
    puts $report [format "worst %s slack %.1f ps at %s" $check $slack [get_full_name [get_property $worst endpoint]]]
}
foreach delay {min max} {
    puts $report ""
    with_output_to_variable text [list report_checks -to $pins -path_delay $delay -format full_clock_expanded -digits 1]
    puts $report $text
}
close $report
puts "sram_input_slack: wrote $::env(SRAM_SLACK_OUTPUT)"
