# Synthesis of an ECO patch in its wrapper

# Take the wrapper folder and the patch sources from the command line
lassign $argv folder
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read the slow corner in three thresholds, as the level's synthesis does
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the wrapper, the patch and the constraints
read_rtl -top eco_wrapper $folder/wrapper.sv {*}$sources
read_sdc $folder/wrapper.sdc

# Build and write
synthesize -effort high
write_netlist $folder/patch.v
report_cell_usage > $folder/cells.txt
report_checks -path_count 5 > $folder/paths.txt
