# Power of the spare cells and of the whole block at the typical corner, on
# the routed database and its extraction, with the tool's default activity
# on data inputs. A spare's inputs are tied and its output is open, so its
# power is leakage, and a spare flop's also its clock pin's share.
foreach name {TECH_DIR SDC_FUNC POWER_DB POWER_SPEF POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare_power: environment variable $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl
foreach lib $typical_libs {
    read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(SDC_FUNC)
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(POWER_SPEF)

# SPARES BY KIND
set spares [get_cells spare_*]
if {[llength $spares] == 0} {
    error "spare_power: no spare cells in $::env(POWER_DB)"
}
array set kind_power {}
array set kind_count {}
set spare_total 0.0
with_output_to_variable text [list report_power -instances $spares -digits 9]
foreach line [split $text \n] {
    if {![regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(spare_\S+)\s*$} $line -> \
            internal switching leakage total name]} {
        continue
    }
    if {![regexp {_(fabric_flop|input_tie|tie_high|tie_low|inv|buf|nand2|nor2|aoi21|oai21|xor2|mux|flop)_\d+$} $name -> kind]} {
        error "spare_power: no kind in the name $name"
    }
    set kind_power($kind) [expr {[info exists kind_power($kind)] ? $kind_power($kind) + $total : $total}]
    incr kind_count($kind)
    set spare_total [expr {$spare_total + $total}]
}
set counted 0
foreach kind [array names kind_count] {
    incr counted $kind_count($kind)
}
if {$counted != [llength $spares]} {
    error "spare_power: read the power of $counted of [llength $spares] spare cells"
}
set report [open $::env(POWER_REPORT) w]
puts $report "typical corner, [file tail $::env(POWER_SPEF)], default activity, scan_en at 0"
puts $report [format "%-14s %6s %12s" kind cells power_uw]
foreach kind [lsort [array names kind_power]] {
    puts $report [format "%-14s %6d %12.3f" $kind $kind_count($kind) [expr {$kind_power($kind) * 1e6}]]
}
puts $report [format "%-14s %6d %12.3f" all [llength $spares] [expr {$spare_total * 1e6}]]
close $report
