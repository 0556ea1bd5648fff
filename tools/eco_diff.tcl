package require json
lassign $argv tech release patched release_registers patched_registers run threads wall points
source $tech/tech.tcl
set points [file normalize $points]

# COMPARISON
# The compare points of the patched netlist that differ from release 1.0's netlist, by eqcheck with the
# registers paired by name. The release netlist's copy takes the patched netlist's register names where
# only the type suffix changed, and a flop with its input at 0 for each new register, so that every
# register pairs; a new register's input then differs, and so does every point that reads it.

proc read_registers {path} {
    set registers {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "register"} {
            lassign $line - name instance master clock
            dict set registers $name [list $instance $master $clock]
        }
    }
    close $file
    if {[dict size $registers] == 0} {
        error "eco_diff: $path lists no registers"
    }
    return $registers
}
set old [read_registers $release_registers]
set new [read_registers $patched_registers]
set removed {}
foreach name [dict keys $old] {
    if {![dict exists $new $name]} {
        lappend removed $name
    }
}
if {[llength $removed] > 0} {
    error "eco_diff: the patch removes registers, which the ECO does not handle: $removed"
}

# RUN FOLDER
# eqcheck refuses a path through a link and inputs in its own folder
set run [file normalize $run]
file delete -force $run
file mkdir $run/in
file copy -force [file normalize $patched] $run/in/patched.v

# RELEASE COPY
set file [open $release]
set text [read $file]
close $file
set renamed 0
dict for {name entry} $new {
    if {[dict exists $old $name]} {
        set old_instance [lindex [dict get $old $name] 0]
        set new_instance [lindex $entry 0]
        if {$old_instance ne $new_instance} {
            if {[string first "\\$old_instance " $text] < 0} {
                error "eco_diff: no instance $old_instance in $release"
            }
            set text [string map [list "\\$old_instance " "\\$new_instance "] $text]
            incr renamed
        }
    }
}
set declarations {}
set flops {}
set added 0
dict for {name entry} $new {
    if {[dict exists $old $name]} {
        continue
    }
    lassign $entry instance master clock
    lassign [split $clock :] kind source
    if {$kind eq "port"} {
        set clock_net $source
    } elseif {$kind eq "clock_gate" && [regexp "\\\\[string map {[ \\[ ] \\] . \\. $ \\$} $source] +\\(\[^;\]*\\.GCLK\\((\[^)\]+)\\)" $text -> clock_net]} {
        set clock_net [string trim $clock_net]
    } else {
        error "eco_diff: new register $name has the clock $clock, which the copy cannot connect"
    }
    lappend declarations "  wire \\eco_unread_$added ;"
    lappend flops "  $master \\$instance  ( .CLK($clock_net ), .D(1'b0), .QN(\\eco_unread_$added ) );"
    incr added
}
set end [string last "endmodule" $text]
if {$end < 0} {
    error "eco_diff: no endmodule in $release"
}
set text "[string range $text 0 [expr {$end - 1}]][join $declarations \n]\n[join $flops \n]\n[string range $text $end end]"
set file [open $run/in/release.v w]
puts -nonewline $file $text
close $file
puts "eco_diff: release copy with $renamed registers renamed and $added new ones with their input at 0"

# JOB
cd $run
set quoted [lmap library $slow_libs { string cat ' $library ' }]
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/patched.v'\]"
puts $job "  - \['in/release.v'\]"
puts $job "verilog_design1_top: 'implied_pricer'"
puts $job "verilog_design2_top: 'implied_pricer'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "registers: paired"
puts $job "mode: strict"
puts $job "golden_x: free"
puts $job "clock: \['clk_core', 'clk_fabric'\]"
puts $job "control_rule: off"
puts $job "search: points"
puts $job "max_reported_differences: 100000"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# CHECK
# Exit 2 with points that differ and none undecided is the answer sought; exit 0 would mean that the
# patch changes nothing, and any other end fails
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
    set code 1
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set code [lindex [dict get $options -errorcode] 2] }
}
if {![file exists report.json]} {
    error "eco_diff: eqcheck exit $code and no report"
}
set file [open report.json]
set report [json::json2dict [read $file]]
close $file
if {$code == 0} {
    error "eco_diff: eqcheck finds the patched netlist equal to the release: nothing to patch"
}
set reasons [dict get $report reasons]
if {$code != 2 || [llength $reasons] != 1 || [dict get [lindex $reasons 0] code] ne "points-left"} {
    error "eco_diff: eqcheck exit $code: [dict get $report why]"
}
set reason [lindex $reasons 0]
if {![regexp {([0-9]+) compare points seem to differ and ([0-9]+) are not decided} [dict get $reason detail] -> differ open]} {
    error "eco_diff: unread eqcheck reason: [dict get $reason detail]"
}
set objects [dict get $reason objects]
if {$open != 0 || [llength $objects] != $differ || [dict get $reason objects_count] != $differ} {
    error "eco_diff: $differ points differ, $open undecided, [llength $objects] listed: the list is not whole"
}
set output [open $points w]
puts $output "# Compare points of the patched netlist that differ from release 1.0's, by eqcheck (tools/eco_diff.tcl)"
foreach object $objects {
    if {![regexp {^differs (.+)$} $object -> point]} {
        error "eco_diff: unread point '$object'"
    }
    puts $output [list point $point]
}
close $output
puts "eco_diff: $differ compare points differ, none undecided"
