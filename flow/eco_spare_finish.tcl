source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
foreach name {ECO_SPLICED_DEF ECO_FINAL_DB ECO_FINAL_DEF ECO_FINAL_SPEF ECO_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_spare_finish: environment variable $name is not set"
    }
}
set reports $layout_dir/reports

# DESIGN
# The spliced DEF holds release 2.0's design with the metal edit and its
# routes; a database is made from it afresh
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_corner_libraries
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# DONT_TOUCH
# As in release 2.0's database: every spare, its tie net, and the revision
# pairs with their nets, so that a later change keeps them
set held 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match spare_* $name] && ![string match *u_revision.* $name]} {
        continue
    }
    $inst setDoNotTouch 1
    incr held
    if {[string match *u_revision.* $name]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 1
            }
        }
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "eco_spare_finish: $held spare and revision cells under dont_touch"

write_db $::env(ECO_FINAL_DB)
write_def $::env(ECO_FINAL_DEF)

# CHECKER
detailed_route -check_only -output_drc $reports/eco_final_check.rpt

# TIMING
# Parasitics extracted from the edited metal, as for release 2.0's route
set ::clock_tree_built 1
read_layout_sdc
source $::env(TECH_DIR)/rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(ECO_FINAL_SPEF)
read_spef -corner slow $::env(ECO_FINAL_SPEF)
read_spef -corner fast $::env(ECO_FINAL_SPEF)
report_stage eco_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_final_electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/eco_final_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/eco_final_hold_paths.rpt

# The patch's own paths, setup and hold through each used spare's output
set file [open $::env(ECO_WORK)/spares_used.txt]
set used [lmap line [split [string trim [read $file]] \n] { lindex $line 0 }]
close $file
set patch_report $reports/eco_patch_paths.txt
file delete $patch_report
foreach spare $used {
    set output [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
    foreach delay {max min} {
        report_checks -path_delay $delay -through $output -format end >> $patch_report
    }
}
