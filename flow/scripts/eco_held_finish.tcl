# Finish a held-wire ECO route: the database of the fill stage
#
# Reads the spliced DEF (the base's wiring on the held nets, the router's
# on the rest), fills, joins the supplies and saves the fill stage of the
# revision's flow variant, which the flow's final stages then finish.

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "eco_held_finish: [$net getName] has no wiring"
  }
}
if {$unrouted} {
  error "eco_held_finish: $unrouted nets have no wiring"
}

filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/5_route.sdc
