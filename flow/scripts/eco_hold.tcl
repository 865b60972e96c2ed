# Hold repair on a routed database at the fast corner

# Load the routed level under the sign-off constraints, and extract it
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_HOLD_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -min

set block [ord::get_db_block]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Keep every cell where it stands
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Buffer the ends that miss hold, with every cell held
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -max_buffer_percent 1 -skip_last_gasp
source_env_var_if_exists PRE_DETAIL_PLACE_TCL
detailed_placement
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
report_worst_slack -min

# Route the nets of the new buffers
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
puts "eco hold: [expr {[llength [$block getInsts]] - [dict size $before]}] buffers, [llength $touched] nets to route"
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_hold_congestion.rpt
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$::all_args
source_env_var_if_exists POST_DETAIL_ROUTE_TCL

# Fill again and save as the fill stage of this revision
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/5_route.sdc
