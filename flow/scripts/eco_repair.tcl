# Threshold swaps on a routed ECO database

# Load the routed revision with its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FIX_DB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_FIX_SPEF)
report_worst_slack -max

# Note every cell's master
set block [ord::get_db_block]
set db [ord::get_db]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair setup by threshold swaps alone, from the cells the flow may use
# A swap keeps the cell's outline and pins, so every wire and the clock
# tree stay as they are.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -sequence vt_swap -match_cell_footprint

# Take back any swap to another outline
set swapped 0
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [dict get $before $name]
  set now [[$inst getMaster] getName]
  if {$master eq $now} {
    continue
  }
  regsub {_ASAP7_75t_[A-Z]+$} $master {} outline
  regsub {_ASAP7_75t_[A-Z]+$} $now {} new_outline
  if {$outline ne $new_outline} {
    $inst swapMaster [$db findMaster $master]
    incr reverted
  } else {
    incr swapped
  }
}
puts "eco repair: $swapped cells swapped to another threshold, $reverted other changes taken back"
report_worst_slack -max

# Save as the fill stage of this revision
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/5_route.sdc
