# Constraints of one mode, written out whole for the hand-off
#
# The mode's files source others by paths from the project's folder, so
# they are read from there; write_sdc gives the constraints as they apply
# to the final netlist, without those sources.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
cd $::env(MODE_SDC_ROOT)
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
puts "mode constraints: $::env(MODE_SDC) -> $::env(MODE_SDC_OUT)"
