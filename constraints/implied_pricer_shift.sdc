# Times in ps, loads in fF (the kit's Liberty units).

# CLOCKS
# Both clocks shift at 100 MHz
set shift_period 10000.0
set core_period 1000.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes twice the cells' derate, on
# its delays and on its setup and hold checks (50 ps in its Liberty, 55 ps
# derated). Both check factors are 1.10, since the early one applies to hold.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_128x64]

# SCAN CONTROLS
# Shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift: the synchronizers' reset bypass is on
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets released while it shifts
set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# Outputs get the cells' own input slew limit, so that repair sizes the port drivers
set_max_transition 320 [all_outputs]

# PORT BUDGETS
# Every port has a quarter of the shift period, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set fabric_arrival [at_mean_arrival clk_fabric]
set budget 2500

set core_inputs [get_ports {upd_valid upd_data[*] imp_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] rst_core_n}]
set core_outputs [get_ports {upd_ready imp_valid imp_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[15] rst_fabric_n}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[15]}]

set_input_delay {*}$core_arrival -max $budget $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $budget $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_input_delay {*}$fabric_arrival -max $budget $fabric_inputs
set_input_delay {*}$fabric_arrival -min 0 $fabric_inputs
set_output_delay {*}$fabric_arrival -max $budget $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0 $fabric_outputs

# CLOCK CROSSINGS
# Each chain stays in one clock, so only the functional crossings remain: synchronizer first stages
# and the definition payload, bounded as in functional mode, with no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
