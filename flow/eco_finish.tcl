source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_libraries
read_db $layout_dir/eco_route.odb
set reports $layout_dir/reports

# FILL
# Filler cells in the gaps that the edit left, as the release's finish stage
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement -verbose -report_file_name $reports/eco_final_check.rpt

# CHECKER
detailed_route -check_only -output_drc $reports/eco_final_route_check.rpt

write_db $layout_dir/eco_final.odb
write_def $layout_dir/eco_final.def
