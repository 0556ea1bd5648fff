lassign $argv tech netlist stages run top threads wall held removed cases
set sources [lrange $argv 10 end]
set check [file join [file dirname [info script]] equiv.tcl]

# NETLIST EDITS
# A register is named as in the RTL; synthesis adds a suffix from '$' on. A statement is the text of one
# declaration or instance, up to its semicolon.
proc quote {name} {
    return [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$ ( \\( ) \\)} $name]
}

proc register_statement {statements name} {
    set pattern "^\\s*\\S+\\s+\\\\[quote $name](\\$\\S*)?\\s+\\("
    set found [lsearch -all -regexp $statements $pattern]
    if {[llength $found] != 1} {
        error "[llength $found] instances match register $name"
    }
    return [lindex $found 0]
}

proc pin_net {statement pin} {
    if {![regexp "\\.$pin\\((\[^()\]+)\\)" $statement -> net]} {
        error "no pin $pin in: [string range [string trim $statement] 0 80]"
    }
    return $net
}

# The register's D takes its own net through a new inverter
proc invert_data {statements register} {
    set index [register_statement $statements $register]
    set statement [lindex $statements $index]
    set net [pin_net $statement D]
    set edited [string map [list ".D($net)" ".D(equiv_case_inverted)"] $statement]
    set inverter "\n wire equiv_case_inverted;\n INVx1_ASAP7_75t_L equiv_case_inverter (.A($net),\n    .Y(equiv_case_inverted))"
    return [lreplace $statements $index $index $inverter $edited]
}

# The gate that drives the register's D has two of its input pins swapped
proc swap_data_gate_pins {statements register first second} {
    set net [pin_net [lindex $statements [register_statement $statements $register]] D]
    set found [lsearch -all -regexp $statements "\\.Y\\([quote $net]\\)"]
    if {[llength $found] != 1} {
        error "[llength $found] gates drive the D of $register"
    }
    set index [lindex $found 0]
    set statement [lindex $statements $index]
    set first_net [pin_net $statement $first]
    set second_net [pin_net $statement $second]
    if {$first_net eq $second_net} {
        error "pins $first and $second of the gate before $register share net $first_net"
    }
    set edited [string map [list ".$first\($first_net)" ".$first\($second_net)" ".$second\($second_net)" ".$second\($first_net)"] $statement]
    return [lreplace $statements $index $index $edited]
}

# CASES
# Each case is one edit of a copy of the netlist, which the proof must find as a difference (eqcheck
# exit 1). No answer, or a case that can't be applied, fails the case as well.
set file [open $netlist]
set statements [split [string map [list ";\n" \x01] [read $file]] \x01]
close $file
set case_files [lsort [glob -nocomplain -directory $cases *.txt]]
if {[llength $case_files] == 0} {
    puts "equiv cases: no cases in $cases"
    exit 1
}
file delete -force $run
set failed 0
foreach case_file $case_files {
    set name [file rootname [file tail $case_file]]
    set folder [file normalize $run/$name]
    file mkdir $folder
    set file [open $case_file]
    set edit [string trim [regsub -all -line {#.*$} [read $file] {}]]
    close $file
    if {[catch {set edited [[lindex $edit 0] $statements {*}[lrange $edit 1 end]]} message]} {
        puts "FAIL $name: the edit '$edit' can't be applied: $message"
        incr failed
        continue
    }
    set file [open $folder/net.v w]
    puts -nonewline $file [join $edited ";\n"]
    close $file

    catch {exec tclsh $check $tech $folder/net.v $stages $folder/check $top $threads $wall $held $removed \
        {*}$sources > $folder/check.log 2>@1}
    set code none
    if {[file exists $folder/check/result.txt]} {
        set file [open $folder/check/result.txt]
        regexp {eqcheck exit (\d+)} [read $file] -> code
        close $file
    }
    set verdict ""
    if {[file exists $folder/check/eqcheck.log]} {
        set file [open $folder/check/eqcheck.log]
        regexp -line {Verdict: .*$} [read $file] verdict
        close $file
    }
    if {$code eq "1"} {
        puts "pass $name: the proof fails on '$edit' (eqcheck exit 1)"
        puts "  [string range $verdict 0 200]"
    } else {
        puts "FAIL $name: eqcheck exit $code on '$edit', not a difference"
        puts "  [string range $verdict 0 200]"
        incr failed
    }
}
puts "equiv cases: [expr {[llength $case_files] - $failed}] passed, $failed failed"
exit [expr {$failed != 0}]
