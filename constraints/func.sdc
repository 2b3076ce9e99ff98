# clk_core
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take twice the derate of the cells
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# test controls are held inactive in functional mode
set_case_analysis 0 [get_ports test_mode]
# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [get_ports ing_*]
set_load 4 [get_ports {axi_* atom_* evt_* rst_core_n scan_*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ingress stream, west edge
set ingress_in [get_ports {ing_valid ing_first ing_last ing_data[*]}]
set_input_delay {*}$outside -max 400 $ingress_in
set_input_delay {*}$outside -min 20 $ingress_in
set_output_delay {*}$outside -max 400 [get_ports ing_ready]
set_output_delay {*}$outside -min 0 [get_ports ing_ready]

# axi write port, east edge
set axi_in [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_out [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
  axi_awcache[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$outside -max 500 $axi_in
set_input_delay {*}$outside -min 20 $axi_in
set_output_delay {*}$outside -max 500 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# atomic requests and events, east edge
set east_in [get_ports {atom_ready evt_ready}]
set east_out [get_ports {atom_valid atom_addr[*] atom_operand[*] atom_opcode[*]
  evt_valid evt_code[*] evt_conn[*] evt_psn[*]}]
set_input_delay {*}$outside -max 500 $east_in
set_input_delay {*}$outside -min 20 $east_in
set_output_delay {*}$outside -max 500 $east_out
set_output_delay {*}$outside -min 0 $east_out

# reset and scan data, north edge
# The scan data ports carry nothing in this mode but keep the reset's budget, so that the chain ends are timed.
set north_in [get_ports {rst_core_n scan_in[*]}]
set_input_delay {*}$outside -max 500 $north_in
set_input_delay {*}$outside -min 20 $north_in
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
