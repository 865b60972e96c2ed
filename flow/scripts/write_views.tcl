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

# Read this corner's parasitics as sign-off extracts them
# The layout tool's own extraction leaves out via resistance, which made
# the clock tree about 40 ps faster than at sign-off, and the top then
# balanced its tree and fixed hold against a latency that was too short.
read_spef $::env(VIEWS_SPEF)
file copy -force $::env(VIEWS_SPEF) $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef

# Write the timing view, and the LEF once
# Clear the source latency, which the model would add to every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "WC"} {
  set lef_file $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Open the grid layers above the signal layers
  # Only the supply straps lie there, and the LEF gives them as pins. The
  # blanket obstruction on these layers would keep the next level from
  # routing across the block between the straps.
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set stream [open $lef_file]
  set lines [split [read $stream] \n]
  close $stream
  set stream [open $lef_file w]
  set in_obs 0
  set skip 0
  set opened {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
      set skip [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level}]
      if {$skip} {
        lappend opened $name
      }
    }
    if {!$skip} {
      puts $stream $line
    }
  }
  close $stream
  puts "views: obstructions left off [lsort -unique $opened]"
}
