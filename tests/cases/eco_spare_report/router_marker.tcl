# The router's checker reports a violation on the ECO'd design
lassign $argv eco_def case_def reports case_reports
file copy -force $reports $case_reports
file link -symbolic $case_def [file normalize $eco_def]
set file [open $case_reports/eco_final_check.rpt w]
puts $file "violation type: Short"
puts $file "    srcs: net eco_2_1_drop_seen net _1379_"
close $file
