# Abstract views of one corner

# Load the final layout under constraints without port drivers
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
file mkdir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# Extract this corner's parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef

# Write the timing view, and the LEF once
# Clear the source latency, which the model would add to every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
