# Rank partition interfaces

# Load and drive the ports as the top does
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# DFI
# The PHY abuts the south edge, so the PHY's own 380 ps is the whole
# outside share of these paths.
set dfi_inputs [get_ports {dfi_rddata_w* dfi_rddata_valid_w* dfi_init_complete dfi_ctrlupd_ack dfi_phyupd_req}]
set dfi_outputs [get_ports {dfi_address_p* dfi_cs_p* dfi_rddata_en_p* dfi_init_start dfi_ctrlupd_req dfi_phyupd_ack}]
set_input_delay {*}$outside -max 380 $dfi_inputs
set_input_delay {*}$outside -min 0 $dfi_inputs
set_output_delay {*}$outside -max 380 $dfi_outputs
set_output_delay {*}$outside -min 0 $dfi_outputs

# Top-side ports
# The top puts a pipeline register on every hop longer than about
# 250 um, so its side of a path holds one register, its dispatch or
# reduce logic and at most that wire: 550 ps at the slow corner. That
# leaves 952 - 550 = 402 ps from the pin to the port register here.
set top_inputs [get_ports {rst_n ix_valid ix_data* ps_pull_* ps_release_* ps_ready cfg_* scan_en test_mode scan_in*}]
set top_outputs [get_ports {ix_ready ps_done* ps_empty* ps_valid ps_data* ps_last st_* scan_out*}]
set_input_delay {*}$outside -max 550 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 550 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
