# nmp_top scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Trace a clock pin back to its port, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the buffer that port buffering put on a port's net
proc port_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Remove a net and its tie cells once nothing reads it
# The RTL ties scan_out low until the chains are stitched.
proc drop_constant {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set ties {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# Find the net on an output pin, made if the pin drives nothing yet
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Move a pin onto another net
proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Drive a scan output port, through its buffer if it has one
proc drive_port {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set buffer [port_buffer [$port getNet]]
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    drop_constant $old
    $input connect $net
  } else {
    # Buffer the port, since a latch or flop must not drive it directly
    set block [ord::get_db_block]
    set old [$port getNet]
    $port disconnect
    drop_constant $old
    set tag [string map {\[ _ \] ""} [$port getName]]
    set port_net [odb::dbNet_create $block "${tag}_port"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${tag}_buffer"]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
      }
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
}

# Find the net that a scan input port drives, behind its buffer if it has one
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set buffer [port_buffer $net]
  if {$buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Order flops along a slice, south through its west half and north
# through its east half
proc snake {flops} {
  set half [expr {[llength $flops] / 2}]
  set by_x [lsort -real -index 1 $flops]
  set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $down $up] { lindex $entry 0 }
}

# Link flops from a net, and return the net of the last output
proc link {net order} {
  foreach inst $order {
    move_pin [$inst findITerm SI] $net
    set net [output_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }
  return $net
}

# Note the gates that synthesis put ahead of the partitions' scan inputs
# The RTL gates each partition's scan_in with scan_en. The stitch below
# puts a gate of its own at each pin, so these are removed once it is done.
proc driver_inst {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set old_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nmp_rank"} continue
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
    set driver [driver_inst [$iterm getNet]]
    if {$driver ne "" && [lsearch -exact $old_gates $driver] < 0} {
      lappend old_gates $driver
    }
  }
}

# Feed a partition's scan input through an AND gate with scan_en
# In functional mode the partition then sees its scan inputs low, as in
# the RTL, whichever flop or latch ends the chain ahead of it.
set ::scan_en_net [port_net scan_en]
set ::gate_master [$db findMaster AND2x2_ASAP7_75t_R]
proc gate_scan_in {rank chain net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [$rank findITerm "scan_in\[$chain\]"]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  set gate [odb::dbInst_create $block $::gate_master "[$rank getName]_scan_gate_$chain"]
  set pin_box [$pin getBBox]
  $gate setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $::scan_en_net
  set gated [odb::dbNet_create $block "[$rank getName]_scan_in_$chain"]
  [$gate findITerm Y] connect $gated
  $pin connect $gated
}

# Sort the scan flops by clock port
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set entry [list $inst [$box xCenter] [$box yCenter]]
  switch [clock_port [$inst findITerm CLK]] {
    clk { lappend core_flops $entry }
    s_axi_aclk { lappend axi_flops $entry }
    default { error "Scan: no clock port found for [$inst getName]" }
  }
}
puts "Scan: [llength $core_flops] flops on clk, [llength $axi_flops] on s_axi_aclk"

# List the partitions west to east
set ranks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nmp_rank"} {
    lappend ranks [list [$inst getName] $inst]
  }
}
set ranks [lmap entry [lsort -dictionary -index 0 $ranks] { lindex $entry 1 }]

# Stitch chains 0 to 15 through the top's clk flops, then each partition
# A lockup latch follows each partition's scan_out, so that clock skew
# between the partitions cannot race the shift data.
set count [llength $core_flops]
set by_x [lsort -real -index 1 $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set order [snake [lrange $by_x $first $last]]

  set start [port_net "scan_in\[$chain\]"]
  set net [link $start $order]

  foreach rank $ranks {
    gate_scan_in $rank $chain $net
    set rank_out [$rank findITerm "scan_out\[$chain\]"]
    set out_net [$rank_out getNet]
    if {$out_net ne "NULL"} {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
        }
      }
    }
    set out_net [output_net $rank_out "[$rank getName]_scan_out_$chain"]

    # Place the latch above the partition's pin
    set latch [odb::dbInst_create $block $lockup_master "[$rank getName]_lockup_$chain"]
    set pin_box [$rank_out getBBox]
    $latch setLocation [$pin_box xMin] [expr {[$pin_box yMax] + $dbu}]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $out_net
    [$latch findITerm CLK] connect [[$rank findITerm clk] getNet]
    set net [odb::dbNet_create $block "[$rank getName]_lockup_${chain}_q"]
    [$latch findITerm Q] connect $net
  }
  drive_port "scan_out\[$chain\]" $net
  puts "Scan: chain $chain, [llength $order] flops and [llength $ranks] partitions"
}

# Stitch chain 16 through the s_axi_aclk flops
# A synchronizer's first stage never ends the chain, since its output would
# reach the scan port unsynchronized.
set order [snake $axi_flops]
set last [lindex $order end]
if {[string match *reset.stage1* [$last getName]]} {
  set order [linsert [lrange $order 0 end-1] end-1 $last]
}
set net [link [port_net "scan_in\[16\]"] $order]
drive_port "scan_out\[16\]" $net
puts "Scan: chain 16, [llength $order] flops, ends at [[lindex $order end] getName]"

# Remove the synthesized gating, which now drives nothing
# Its cone may hold buffers and gates ahead of the old driver, so each
# instance whose outputs are left without a load goes, and then its own
# drivers are looked at, up to the ports, flops and partitions.
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set output [$iterm getNet]
    if {[llength [$output getBTerms]]} { return 0 }
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} { return 0 }
    }
  }
  return 1
}

set removed 0
set queue [lmap gate $old_gates { $gate getName }]
while {[llength $queue]} {
  set gate [$block findInst [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$gate eq "NULL" || ![unloaded $gate]} continue
  set inputs {}
  set outputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $gate
  incr removed
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    set driver [driver_inst $input]
    if {$driver ne "" && [regexp {^(BUF|INV|AND|NAND|OR|NOR|TIE|HB)} [[$driver getMaster] getName]]} {
      lappend queue [$driver getName]
    }
  }
}
puts "Scan: $removed cells of the synthesized gating removed from the partitions' scan inputs"

# Connect the supplies of the new latches and buffers and gates
global_connect
