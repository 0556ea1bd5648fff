# Capacitance of every routing layer 10% above the set-up's
set file [open $::env(TECH_DIR)/rc.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)$} $line -> layer capacitance]} {
        set_layer_rc -layer $layer -capacitance [expr {1.10 * $capacitance}]
    }
}
close $file
