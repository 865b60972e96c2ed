# Route an ECO's nets between held wires
#
# Reads the DEF that scripts/eco_hold_wires.py writes, in which every
# untouched net is special with the base's wiring, routes the nets left
# unrouted (the patch's) globally and in detail, and writes the result.
# A scratch session from the DEF, since the held wiring exists only there.

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)

set block [ord::get_db_block]
set held 0
set free 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr held
  } elseif {[$net getSigType] in {SIGNAL CLOCK}} {
    incr free
  }
}
puts "eco_held_route: $held special nets (grid and held wiring), $free nets to route"

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_held_congestion.rpt -allow_congestion

set args [list -output_drc $::env(REPORTS_DIR)/eco_held_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_held_maze.log \
  -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$args

proc marker_count {} {
  set stream [open $::env(REPORTS_DIR)/eco_held_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
set markers [marker_count]
puts "eco_held_route: $markers markers after the first call"
for {set call 2} {$markers > 0 && $call <= 4} {incr call} {
  detailed_route {*}$args
  set before $markers
  set markers [marker_count]
  puts "eco_held_route: $markers markers after call $call"
  if {$markers >= $before} {
    break
  }
}

# Antennas on the new wires
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$args
  set markers [marker_count]
  check_antennas
}
write_def $::env(ECO_HELD_OUT)
puts "eco_held_route: $markers markers left"
if {$markers > 0} {
  error "eco_held_route: $markers markers left"
}
