# Resistance of every routing layer ten times the set-up's
set file [open $::env(TECH_DIR)/rc.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance \S+$} $line -> layer resistance]} {
        set_layer_rc -layer $layer -resistance [expr {10.0 * $resistance}]
    }
}
close $file
