# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SCAN CONTROLS
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {upd_ready imp_valid imp_data[*]}]
