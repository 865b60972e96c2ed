# ECO on a routed database

# Load the routed base under its final constraints
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]
set base_count [llength [$block getInsts]]

# Route with the layers and adjustments of the base
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Take the fill out and keep every other cell where it stands
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set full_route [expr {[env_var_exists_and_non_empty ECO_REROUTE] && $::env(ECO_REROUTE) eq "signal"}]
if {!$full_route} {
  global_route -start_incremental
}

# Find or make a net of the patch
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

# Add the patch's cells
# A flop of the patch becomes its scan twin, as the floorplan's swap does
# for every flop of the base, and joins its chain below.
set touched {}
set added {}
set flops {}
foreach cell $eco_cells {
  lassign $cell name master x y pins
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    set master SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  foreach {pin net_name} $pins {
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  if {[string match SDF* $master]} {
    lappend flops $inst
  }
}

# Hand the frozen registers' pins to the patch
foreach takeover $eco_takeovers {
  lassign $takeover inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}

# Put the new flops into a chain ahead of a frozen register
# SDFH has only QN, so each flop inverts the chain. An odd group gets an
# inverter after it, so that the chain keeps its polarity.
set flops_by_name {}
foreach flop $flops {
  dict set flops_by_name [$flop getName] $flop
}
set inverters 0
foreach chain $eco_chains {
  lassign $chain before_name enable_name members
  set next [$block findInst $before_name]
  set scan_enable [$block findNet $enable_name]
  set chain_in [[$next findITerm SI] getNet]
  lappend touched $chain_in $scan_enable
  foreach name $members {
    set flop [dict get $flops_by_name [db_name $name]]
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $chain_in
    set chain_in [[$flop findITerm QN] getNet]
  }
  if {[llength $members] % 2} {
    set master [[$next getMaster] getName]
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${eco_prefix}chain_inv$inverters]
    set inverted [odb::dbNet_create $block ${eco_prefix}chain_n$inverters]
    [$inverter findITerm A] connect $chain_in
    [$inverter findITerm Y] connect $inverted
    lassign [$next getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lappend added $inverter
    lappend eco_cells [list ${eco_prefix}chain_inv$inverters INVx1_ASAP7_75t_$vt $x $y {}]
    lappend touched $inverted
    set chain_in $inverted
    incr inverters
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $chain_in
  puts "eco: [llength $members] flops join the chain ahead of [$next getName]"
}
puts "eco: [llength $added] cells added, [llength $flops] of them flops, $inverters chain inverters"

# Supply pins
global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName] [[$iterm getMTerm] getName] is not on a supply"
    }
  }
}

# Legalize the new cells only
source_env_var_if_exists PRE_DETAIL_PLACE_TCL
detailed_placement

# Clock each new flop from a leaf of its clock near it
# The leaf named in the edits can sit far off once the cells are spread.
# The leaf comes from the nearest frozen flop of the same RTL module, or
# of its parent if the module has none, so that the new flop's clock
# arrives with its neighbours'. Only leaves named as the edits' leaf is
# (an ungated leaf of the same clock) are taken.
foreach flop $flops {
  lassign [$flop getLocation] fx fy
  regsub {_leaf_[0-9]+_} [[[$flop findITerm CLK] getNet] getName] {_leaf_[0-9]+_} leaf_pattern
  set scope [string map {"\\" ""} [$flop getName]]
  set best {}
  while {$best eq {} && [regsub {\.[^.]*$} $scope {} scope]} {
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]] || $inst in $flops
          || ![string match "$scope.*" [string map {"\\" ""} [$inst getName]]]} {
        continue
      }
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || ![regexp "^${leaf_pattern}\$" [$clock getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $clock]
      }
    }
  }
  if {$best eq {}} {
    puts "eco: [$flop getName] keeps [[[$flop findITerm CLK] getNet] getName]"
    continue
  }
  set iterm [$flop findITerm CLK]
  lappend touched [$iterm getNet] [lindex $best 1]
  $iterm disconnect
  $iterm connect [lindex $best 1]
  puts "eco: [$flop getName] on [[lindex $best 1] getName], from a flop of $scope"
}

# Size and buffer the patch against the frozen logic
# Every other cell and net is held, so that repair changes only the
# patch's cells and the nets that the patch touches.
if {[env_var_exists_and_non_empty ECO_REPAIR] && $::env(ECO_REPAIR)} {
  foreach inst $locked {
    $inst setDoNotTouch 1
  }
  set patch_nets {}
  foreach net $touched {
    if {[$net getSigType] eq "SIGNAL"} {
      dict set patch_nets [$net getName] 1
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set before [llength [$block getInsts]]
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  set slew_margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : $::env(SLEW_MARGIN)}]
  repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -few_cells -skip_last_gasp
  if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -max_buffer_percent 1
  }
  detailed_placement
  set repaired [expr {[llength [$block getInsts]] - $before}]
  puts "eco: repair added $repaired cells"
  foreach inst $locked {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach cell $eco_cells {
    if {[db_name [lindex $cell 0]] eq [$inst getName]} {
      set moved [expr {$moved + abs($x - [lindex $cell 2]) + abs($y - [lindex $cell 3])}]
    }
  }
}
puts "eco: new cells moved [format %.1f [expr {$moved / 1000.0 / max(1, [llength $added])}]] um on average in legalization"

# Or stop here for a route between the base's held wires
# The placed revision goes to scripts/eco_hold_wires.py and
# flow/scripts/eco_held_route.tcl, which route only the patch's nets and
# the nets whose wires cross a new cell (the held-wire route).
if {[env_var_exists_and_non_empty ECO_HELD_DEF_OUT]} {
  write_def $::env(ECO_HELD_DEF_OUT)
  puts "eco: placed revision written for the held-wire route"
  exit
}

# Free the wires around the patch too, where asked
# In a crowded spot the router could not fit the patch's nets between the
# wires that stayed. ECO_REGION_MARGIN (um) takes the wires off every
# signal net with a pin inside the patch's box, grown by the margin.
if {[env_var_exists_and_non_empty ECO_REGION_MARGIN]} {
  set margin [expr {int($::env(ECO_REGION_MARGIN) * [$block getDbUnitsPerMicron])}]
  set xs {}
  set ys {}
  foreach inst $added {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set before [llength [lsort -unique $touched]]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  puts "eco: [expr {[llength [lsort -unique $touched]] - $before}] more nets in the box ([expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]) ([expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]) lose their wires"
}

# Or free every signal net's wires, keeping the clock nets'
# With only the patch's nets free, the router did not close in the
# scheduler, where the patch meets the frozen logic (ECO record).
if {[env_var_exists_and_non_empty ECO_REROUTE] && $::env(ECO_REROUTE) eq "signal"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}

# Take the wires off every net whose pins changed, and route them again
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
if {$full_route} {
  set res_aware {}
  if {[env_var_exists_and_non_empty ENABLE_RESISTANCE_AWARE] && $::env(ENABLE_RESISTANCE_AWARE)} {
    set res_aware -resistance_aware
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS) {*}$res_aware
} else {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}

# Mend slew and load on the new global routes, where every wire is new
# The frozen cells stay as they are, and so do the tie and clock nets, so
# repair can only buffer the nets that miss.
if {$full_route && [env_var_exists_and_non_empty ECO_ROUTE_DESIGN] && $::env(ECO_ROUTE_DESIGN)} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set held_nets {}
  set patch_cells {}
  foreach inst $added {
    dict set patch_cells [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $patch_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || ($driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]])} {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  set before [llength [$block getInsts]]
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin 0 -cap_margin 0
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_design.rpt
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: repair on the global routes added [expr {[llength [$block getInsts]] - $before}] cells"
}

set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend ::all_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$::all_args

# Go on from the wires while the markers fall
# The router stops a call once a round no longer lowers the count, and a
# further call starts from the wires it left.
proc marker_count {} {
  set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
set markers [marker_count]
set calls [expr {[env_var_exists_and_non_empty ECO_ROUTE_CALLS] ? $::env(ECO_ROUTE_CALLS) : 6}]
for {set call 2} {$markers > 0 && $call <= $calls} {incr call} {
  puts "eco: detailed route call $call from $markers markers"
  detailed_route {*}$::all_args
  set before $markers
  set markers [marker_count]
  if {$markers >= $before} {
    break
  }
}

# Free the wires around the markers that are left
# Where the router can't fit the patch's nets between wires that stay,
# the nets with a pin near a marker lose their wires too and are routed
# again, for ECO_RIPUP_MARGIN um around each marker.
proc marker_boxes {} {
  set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set boxes [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} [read $stream]]
  close $stream
  set result {}
  foreach {- x0 y0 x1 y1} $boxes {
    lappend result [list $x0 $y0 $x1 $y1]
  }
  return $result
}
if {[env_var_exists_and_non_empty ECO_RIPUP_MARGIN]} {
  set units [$block getDbUnitsPerMicron]
  set margin $::env(ECO_RIPUP_MARGIN)
  set freed_total {}
  for {set round 1} {$markers > 0 && $round <= 4} {incr round} {
    set freed {}
    foreach box [marker_boxes] {
      lassign $box x0 y0 x1 y1
      set rect [odb::Rect]
      foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        set x [expr {$x / double($units)}]
        set y [expr {$y / double($units)}]
        if {$x < $x0 - $margin || $x > $x1 + $margin || $y < $y0 - $margin || $y > $y1 + $margin} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
            lappend freed $net
          }
        }
      }
    }
    set freed [lsort -unique $freed]
    lappend freed_total {*}$freed
    puts "eco: round $round frees [llength $freed] nets around $markers markers"
    global_route -start_incremental
    foreach net $freed {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_ripup.rpt
    detailed_route {*}$::all_args
    set markers [marker_count]
  }
  puts "eco: [llength [lsort -unique $freed_total]] nets freed around markers in all, $markers markers left"
}
source_env_var_if_exists POST_DETAIL_ROUTE_TCL

# Antennas on the new wires
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$::all_args
  check_antennas
}

# Fill again and save as the fill stage of this revision
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "eco: [expr {[llength [$block getInsts]] - $base_count}] instances more than the base, fill included"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/5_route.sdc
