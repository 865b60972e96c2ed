# nmp_top clock tree finishing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf nets of the tree below a net, with their drivers' centres
# A leaf drives register clock pins. Clock buffers and inverters are
# followed down, clock gates are not, since they start a gated branch.
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver_box ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set driver_box [$driver getBBox]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && $driver_box ne ""} {
        dict set leaves [$net getName] [list $driver [$driver_box xCenter] [$driver_box yCenter]]
      }
    }
  }
  return $leaves
}

# Give each SRAM clock pin a buffer of its own beside the pin
# The new buffer is a sibling of the nearest leaf buffer below the pin's
# old net, so the SRAM is clocked at the registers' depth. Hung on the
# leaf itself, the pin's 25 fF gave the leaf's registers 103 ps of slew at
# the typical corner, against 60 ps.
foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  dict for {name leaf} [tree_leaves [$block findNet $net_name]] {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer below $net_name for [[$iterm getInst] getName]"
  }

  set macro [$iterm getInst]
  set master [[ord::get_db] findMaster [regsub {^BUFx[0-9]+f?_} [[$best getMaster] getName] BUFx12f_]]
  if {$master eq "NULL"} {
    set master [$best getMaster]
  }
  set tag "[$macro getName]_[[$iterm getMTerm] getName]"
  set clock_buffer [odb::dbInst_create $block $master "${tag}_buffer"]
  set clock_net [odb::dbNet_create $block $tag]
  $clock_net setSigType CLOCK
  foreach leaf_pin [$best getITerms] {
    if {[$leaf_pin isInputSignal] && [$leaf_pin getNet] ne "NULL"} {
      [$clock_buffer findITerm [[$leaf_pin getMTerm] getName]] connect [$leaf_pin getNet]
    }
  }
  foreach buffer_pin [$clock_buffer getITerms] {
    if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $clock_net }
  }
  $iterm connect $clock_net

  # Put the buffer just off the pin edge; detailed placement legalizes it
  set macro_box [$macro getBBox]
  set side [expr {$x - [$macro_box xMin] > [$macro_box xMax] - $x ? 1 : -1}]
  $clock_buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
  $clock_buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s/%s on a copy of %s, %.1f um away" [$macro getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / $dbu}]]
}

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Measure the mean clock arrival at the registers of one clock, at the
# slow corner
proc mean_latency {clock} {
  mean_clock_arrival $clock WC
}

# Delay the top's clk registers until they meet the partitions' registers
# The tree builder puts the partitions' clock pins first, about 150 ps from
# the port at the slow corner, and their registers sit another 280 ps
# inside, more than the top's own registers get. Flat timing showed every
# path between the levels paying that as skew. So a buffer goes on each
# tree net that feeds top registers and no partition, round by round,
# until the top's mean meets the partitions' mean. The buffers are strong,
# since a BUFx4 on the root of half the tree added 65 ps at once.
proc view_latency {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set total 0.0
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\S+\\) .\\s*values\\(\"(\[0-9.\]+)" \
      $text -> value]} {
      error "no ${kind}_clock_tree_path in $lib"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene WC -digits 4 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Take the view's latency at its sharpest clock edge, a few ps short
set internal [view_latency $::env(RANK_SLOW_LIB)]
set partition_pins {}
set partition_target 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nmp_rank"} continue
  set pin [get_pins [$inst getName]/clk]
  lappend partition_pins [$inst findITerm clk]
  set partition_target [expr {$partition_target + [pin_arrival $pin] + $internal}]
}
set partition_target [expr {$partition_target / [llength $partition_pins]}]

# Find the tree nets below a net that feed no partition
proc partition_free_nets {net partition_pins} {
  set feeds_partition 0
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[lsearch -exact $partition_pins $iterm] >= 0} {
      set feeds_partition 1
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend children [$output getNet]
      }
    }
  }
  set below {}
  set free [expr {!$feeds_partition}]
  foreach child $children {
    lassign [partition_free_nets $child $partition_pins] child_free child_nets
    if {$child_free} {
      lappend below $child
    } else {
      set free 0
      lappend below {*}$child_nets
    }
  }
  if {$free} {
    return [list 1 {}]
  }
  return [list 0 $below]
}

set clk_net [[$block findBTerm clk] getNet]
lassign [partition_free_nets $clk_net $partition_pins] all_free delay_nets
set rounds 0
set step 0.0
while {$rounds < 6 && [mean_latency clk] < $partition_target - $step / 2} {
  set before [mean_latency clk]
  set index 0
  foreach net $delay_nets {
    set name clk_delay_${rounds}_$index
    set driver_box ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set driver_box [$driver getBBox]
      }
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12f_ASAP7_75t_R \
      -buffer_name $name -net_name ${name}_out \
      -location [list [expr {[$driver_box xCenter] / double($dbu)}] [expr {[$driver_box yCenter] / double($dbu)}]]
    incr index
  }
  incr rounds
  estimate_parasitics -placement
  set step [expr {[mean_latency clk] - $before}]
}
puts [format "Clock tree: partition registers at %.1f ps, clk registers at %.1f ps, %d rounds on %d nets" \
  $partition_target [mean_latency clk] $rounds [llength $delay_nets]]

# Delay the s_axi_aclk root until its registers meet the clk mean
# The AXI tree has a few hundred sinks against the core tree's thousands,
# so it comes out shorter, and paths between the domains would pay the
# difference as skew.
set axi_net [[$block findBTerm s_axi_aclk] getNet]
set port_box [[$block findBTerm s_axi_aclk] getBBox]
set core_latency [mean_latency clk]
set added 0
set step 0.0
while {$added < 24 && [mean_latency axi_clk] < $core_latency - $step / 2} {
  set before [mean_latency axi_clk]
  set name axi_clock_delay_$added
  insert_buffer -net [get_nets [$axi_net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name $name -net_name ${name}_out \
    -location [list [expr {[$port_box xMax] / double($dbu) + 2}] [expr {[$port_box yMin] / double($dbu)}]]
  incr added
  estimate_parasitics -placement
  set step [expr {[mean_latency axi_clk] - $before}]
}
puts [format "Clock tree: clk registers at %.1f ps, s_axi_aclk registers at %.1f ps, %d delay buffers" \
  $core_latency [mean_latency axi_clk] $added]

# Report the latency spread with the partitions' internal latency
# The tree builder balances each partition's clock pin by the internal
# latency of its timing view, so its registers sit among the top's.
report_clock_latency -include_internal_latency

# Repair setup and hold at both corners
# Every port path pays the 5% derates on both sides of a clock tree that
# is as long as the partitions' internal latency, and needs a few hold
# buffers, more than the repair allows by default.
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
