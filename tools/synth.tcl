lassign $argv tech out sdc threads
set sources [lrange $argv 4 end]
file mkdir $out

# TECHNOLOGY
source $tech/tech.tcl
set_thread_count $threads

# Slow corner only; LVT first, since the first file sets the units (ps, fF), and the macro's view last
foreach library $slow_libs {
    read_liberty $library
}
set_dont_use $dont_use
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
flow_source $tech/rc.tcl
set_tie_cells -high [lindex $tie_cells 0] -low [lindex $tie_cells 1]

# DESIGN RULES
# Registers keep their RTL names and polarity, as the equivalence and sign-off checks compare them
set_design_rules -same_polarity -keep_macros -keep_cells
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_fabric_n}

# Optimised across module borders, then each cell is grouped into its module, so that every name in the
# flat netlist begins with its instance path
set_keep_hierarchy -all -across

# DESIGN
# A cell's defines (the derivative's ID) come from the Makefile
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
    read_rtl -define $define
}
read_rtl -top implied_pricer {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis works at the layout's late derate. Placement repairs the whole design to its margin, and
# at 1.000 ns the 5% more that synthesis once aimed past the layout cost 166 um2 of routed cells.
set_timing_derate -late 1.05

# The wrappers' clock gates and the SRAMs stay as instantiated; a clock gate whose enable is held
# open would otherwise be removed
set_dont_touch [get_cells -hierarchical u_icg]
set_dont_touch [get_cells -hierarchical u_macro]

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 40 > $out/worst_paths.txt
report_checks -path_count 1000 -format end > $out/worst_endpoints.txt
report_estimate > $out/estimate.txt
report_design_area > $out/area.txt
write_register_record $out/registers.txt
write_netlist -flat -paths $out/implied_pricer.v
