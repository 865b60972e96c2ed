# Stage as DEF

# Write a saved stage for tools that can't read the database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DEF_STAGE).odb $::env(DEF_STAGE).sdc
write_def $::env(DEF_FILE)
