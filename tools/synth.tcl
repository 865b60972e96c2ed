# Synthesis of one level

# Take the level from the command line
lassign $argv top netlist sdc
set sources [lrange $argv 3 end]
set out [file dirname $netlist]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read the slow corner in three thresholds, macros last
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $::env(MACRO_LEFS) {
  read_lef $file
}
flow_source $platform/setRC.tcl

# Bar cells that crowd the rows or have no scan twin
# DFFHQx4 and DFFLQx4 have a Q pin but no scan flop of that form, and
# the asynchronous flop has none at all, so flops map to DFFHQN cells,
# which layout swaps for SDFH cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Keep every register of the source under its own name
# Joined or dropped registers are invisible to the sign-off RTL check,
# and an inverted register breaks the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its constraints
set_reset_inputs rst_n
read_rtl -top $top {*}$sources
read_sdc -read_dir [file dirname $sdc] -read_dir constraints -read_dir /opt/signoff $sdc

# Build and write
synthesize -effort high -stages $out/stages
write_netlist $netlist
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
