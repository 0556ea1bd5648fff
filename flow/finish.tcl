source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners detail_route
set reports $layout_dir/reports

# FILL
# Filler cells in every gap of the rows, joined to the supplies. Decap cells
# stay out: added after routing they can break spacing to the wires.
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement -verbose -report_file_name $reports/final_check.rpt

# CHECKER
# The router's checker on the filled design
detailed_route -check_only -output_drc $reports/final_route_check.rpt

write_db $stage_db(final)
write_def $layout_dir/9_final.def
