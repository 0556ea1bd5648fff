lassign $argv tech netlist stages run top threads wall held removed
set sources [lrange $argv 9 end]
source $tech/tech.tcl

# RUN FOLDER
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real path with
# its inputs one folder below
set run [file normalize $run]
file delete -force $run
file mkdir $run/in
file copy [file normalize $stages] $run/in/stages
set sources [lmap source $sources { file normalize $source }]

# NETLIST COPY
# Removed outputs become plain wires of the copy, so their drivers stay and nothing else changes
if {[llength $removed] == 0} {
    file copy [file normalize $netlist] $run/in/net.v
} else {
    set file [open $netlist]
    set text [read $file]
    close $file
    if {![regexp -indices "module $top\\s*\\((\[^;\]*)\\);" $text -> header]} {
        error "equiv: no port list of module $top in $netlist"
    }
    set ports [lmap port [split [string range $text {*}$header] ,] { string trim $port }]
    foreach port $removed {
        if {$port ni $ports} {
            error "equiv: $netlist has no port $port to remove"
        }
        set ports [lsearch -all -inline -exact -not $ports $port]
    }
    set text [string replace $text {*}$header "\n    [join $ports ",\n    "]"]
    foreach port $removed {
        set declaration "\\n\\s*output\\s+(\\\[\[0-9\]+:\[0-9\]+\\\]\\s*)?$port\\s*;"
        if {[regsub $declaration $text "\n wire \\1$port;" text] != 1} {
            error "equiv: no output declaration of $port in $netlist"
        }
    }
    set file [open $run/in/net.v w]
    puts -nonewline $file $text
    close $file
}
cd $run

# REFERENCE
set reference [list gatesyn ref --top $top --findings in/findings.txt -o in/ref.v]
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
    lappend reference -D $define
}
foreach library $slow_libs { lappend reference --lib $library }
foreach port $removed { lappend reference --remove-port $port }
exec {*}$reference {*}$sources >@ stdout 2>@ stderr

# Under golden_x free the netlist must agree whatever an x of the reference holds: the stricter claim.
# The reference's x are listed in its findings file.
set golden_x free

# JOB
set quoted [lmap library $slow_libs { string cat ' $library ' }]
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'clk_fabric'\]"
puts $job "control_rule: off"
if {[llength $held] > 0} {
    puts $job "constants: \{[join [lmap port $held { string cat "$port: 0" }] {, }]\}"
}
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# CHECK
# Only exit 0 is a proof; 2 is no answer, and fails like a difference
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
    set code 1
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set code [lindex [dict get $options -errorcode] 2] }
}
set result [open result.txt w]
puts $result "eqcheck exit $code (golden_x $golden_x, held at 0: [expr {[llength $held] ? $held : "none"}],\
    removed: [expr {[llength $removed] ? $removed : "none"}])"
close $result
puts "equiv: eqcheck exit $code"
exit [expr {$code != 0}]
