# Times in ps, loads in fF (the kit's Liberty units).

# CLOCKS
set core_period 1000.0
set fabric_period 2500.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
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
# Functional mode: the reset bypass of the synchronizers is off
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # Functional mode: no shift, and every clock gate follows its enable
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {upd_ready imp_valid imp_data[*]}]
set_load 8 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]

# Outputs get the cells' own input slew limit, so that repair sizes the port drivers
set_max_transition 320 [all_outputs]

# PORT BUDGETS
# Counted from the mean clock arrival at the registers, once the tree is built
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set fabric_arrival [at_mean_arrival clk_fabric]

# Decoder link
set_input_delay {*}$core_arrival -max 435 [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$core_arrival -max 435 [get_ports upd_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports upd_ready]

# Trigger link
set_input_delay {*}$core_arrival -max 560 [get_ports imp_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports imp_ready]
set_output_delay {*}$core_arrival -max 560 [get_ports {imp_valid imp_data[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {imp_valid imp_data[*]}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_arrival -max 1250 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1250 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# Scan and reset ports, a fifth of their clock's period; chain 15 is the fabric chain
set core_static [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] rst_core_n}]
set fabric_static [get_ports {scan_in[15] rst_fabric_n}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival -max [expr {0.2 * $core_period}] $core_static
set_input_delay {*}$core_arrival -min 0 $core_static
set_input_delay {*}$fabric_arrival -max [expr {0.2 * $fabric_period}] $fabric_static
set_input_delay {*}$fabric_arrival -min 0 $fabric_static
set_output_delay {*}$core_arrival -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_output_delay {*}$fabric_arrival -max [expr {0.2 * $fabric_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {scan_out[15]}]

# RESETS
# Asserted asynchronously at the synchronizers' clear pins: bounded to one core period with no hold
# check, since release reaches the logic only through the two synchronizer stages
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# CLOCK CROSSINGS
# The clocks are asynchronous. Every path between them ends in the first stage of a two-flop
# synchronizer (request, acknowledge, core reset) or in the core's capture of the definition payload.
# The payload changes on the fabric edge that raises the request, which then passes two synchronizer
# stages, at least one core period, before the capture; the four-phase handshake holds it stable until
# the acknowledge returns. A bound of one core period, with no hold check, keeps the payload settled at
# its capture.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
