# nmp_top functional mode

# Units are the library's: ps and fF.

# Core clock
create_clock -name clk -period 952 [get_ports clk]

# AXI4-Lite clock
# It is clk divided by two outside the block, and its port has no path from
# clk, so it is a clock of its own whose rising edges fall on every other
# rising edge of clk. The two are left synchronous, and paths between them
# are timed over one clk period.
create_clock -name axi_clk -period 1904 -waveform {0 952} [get_ports s_axi_aclk]

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Test controls, held at 0 in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# DFI
set dfi_inputs [get_ports {dfi*_rddata_w* dfi*_rddata_valid_w* dfi*_init_complete dfi*_ctrlupd_ack dfi*_phyupd_req}]
set dfi_outputs [get_ports {dfi*_address_p* dfi*_cs_p* dfi*_rddata_en_p* dfi*_init_start dfi*_ctrlupd_req dfi*_phyupd_ack}]
set_input_delay {*}$core_edge -max 380 $dfi_inputs
set_input_delay {*}$core_edge -min 0 $dfi_inputs
set_output_delay {*}$core_edge -max 380 $dfi_outputs
set_output_delay {*}$core_edge -min 0 $dfi_outputs

# Host index stream
set_input_delay {*}$core_edge -max 475 [get_ports {idx_valid idx_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {idx_valid idx_data*}]
set_output_delay {*}$core_edge -max 475 [get_ports idx_ready]
set_output_delay {*}$core_edge -min 0 [get_ports idx_ready]

# Result stream
set_input_delay {*}$core_edge -max 475 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 475 [get_ports {res_valid res_data* res_last res_bag*}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_data* res_last res_bag*}]

# AXI4-Lite and interrupt
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi_edge -max 950 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 950 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Scan and test
# Chains 0 to 15 shift on clk and chain 16 on axi_clk. The ports get a
# delay of 0 here so that no endpoint is left unconstrained, and the
# scan_shift mode holds them to their budget.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge 0 $core_scan_inputs
set_output_delay {*}$core_edge 0 $core_scan_outputs
set_input_delay {*}$axi_edge 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_edge 0 [get_ports {scan_out[16]}]

# Scan inputs and outputs carry shift data only, and the scan_shift mode
# times them. Here the outputs follow the lockup latches of the east
# partition across the die, and neither side has a function.
set_false_path -from [get_ports {scan_in*}]
set_false_path -to [get_ports {scan_out*}]

# The partitions' scan inputs come from AND gates that scan_en opens, so
# with scan_en held at 0 here they are constant and have no path; the
# scan_shift mode times them.

# Core reset
# rst_n is asynchronous at the pin and reaches only the first stage of its
# synchronizer, which samples it on clk. It keeps its hold check, and the
# wire to that stage is bounded to one clk period.
set_input_delay {*}$core_edge -max 0 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 952
