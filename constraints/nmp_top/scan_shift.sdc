# nmp_top scan shift mode

# Units are the library's: ps and fF.

# Shift clocks
# The tester runs both clocks at 10 ns from one source, rising together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports s_axi_aclk]

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Hold the test controls at 1 for shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# Core-clock ports
set core_inputs [get_ports {dfi*_rddata_w* dfi*_rddata_valid_w* dfi*_init_complete dfi*_ctrlupd_ack dfi*_phyupd_req idx_valid idx_data* res_ready scan_en test_mode}]
set core_outputs [get_ports {dfi*_address_p* dfi*_cs_p* dfi*_rddata_en_p* dfi*_init_start dfi*_ctrlupd_req dfi*_phyupd_ack idx_ready res_valid res_data* res_last res_bag*}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AXI-clock ports
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi_edge -max 4000 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 4000 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Scan chains
# Chains 0 to 15 shift on clk and chain 16 on axi_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max 4000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$axi_edge -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_edge -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[16]}]

# Core reset
# rst_n is asynchronous at the pin, but the first stage of its synchronizer
# samples it on clk like any other input, so it is timed as one.
set_input_delay {*}$core_edge -max 4000 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
