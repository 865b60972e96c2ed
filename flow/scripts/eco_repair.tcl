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

# Swap the drivers of nets that miss the slew limit to the fastest threshold
# The patch's taps load some frozen nets more than their drivers were
# sized for; the fastest threshold of the same cell keeps its outline.
for {set pass 1} {$pass <= 2} {incr pass} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set drivers {}
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend drivers [$driver getInst]
    }
  }
  set count 0
  foreach inst [lsort -unique $drivers] {
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_SL} fastest] && $fastest ne $master
        && [$db findMaster $fastest] ne "NULL"} {
      $inst swapMaster [$db findMaster $fastest]
      incr count
    }
  }
  puts "eco repair: pass $pass, [llength [lsort -unique $drivers]] drivers of slew misses, $count swapped"
  if {$count == 0} {
    break
  }
}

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
