# Scan chain stitching

# Collect the scan flops with their placed centres and clock nets
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $inst [$box xCenter] [$box yCenter] $clock]
  }
}
set chains $::env(SCAN_CHAINS)
set count [llength $flops]
puts "Scan stitch: $count flops in $chains chains"

# Find the buffer that port buffering put on a port's net
proc port_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Remove a net and its tie cell once nothing reads it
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

# Output net of a flop, made if the flop drives nothing yet
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Move the flop nearest a port to one end of a chain
proc nearest_to {port_name order end} {
  lassign [[[ord::get_db_block] findBTerm $port_name] getFirstPinLocation] placed x y
  set candidates [expr {$end eq "first" ? [lrange $order 0 end-1] : [lrange $order 1 end]}]
  set best [lindex $candidates 0]
  set best_distance 1e30
  foreach inst $candidates {
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set rest [lsearch -all -inline -not -exact $order $best]
  return [expr {$end eq "first" ? [linsert $rest 0 $best] : [concat $rest [list $best]]}]
}

# Cut the die into vertical slices of equal flop count
# Each chain runs south through the west half of its slice and back
# north through the east half, so both ends lie near the north edge,
# where the scan ports are. Within each half the flops of one clock
# gate follow each other, since a link between two gated branches sees
# their skew and needs hold buffers.
set by_x [lsort -real -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set slice [lrange $by_x $first $last]
  set half [expr {[llength $slice] / 2}]
  set down [lsort -index 3 [lsort -real -decreasing -index 2 [lrange $slice 0 [expr {$half - 1}]]]]
  set up [lsort -index 3 [lsort -real -increasing -index 2 [lrange $slice $half end]]]
  set order [lmap entry [concat $down $up] { lindex $entry 0 }]

  # Begin and end at the flops nearest the chain's scan pins
  # In functional mode the scan ports still time against the port
  # budget, so their flops must be the ones next to the pins.
  set order [nearest_to "scan_in\[$chain\]" $order first]
  set order [nearest_to "scan_out\[$chain\]" $order last]

  # Start on the far side of the scan_in buffer
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [port_buffer $net]
  if {$buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
  }

  # Link the flops
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # End at the scan_out buffer, or at the port itself
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer [port_buffer [$port getNet]]
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    drop_constant $old
    $input connect $net
  } else {
    # Buffer the port, since a chain's last flop must not drive it directly
    set old [$port getNet]
    $port disconnect
    drop_constant $old
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
    set box [[lindex $order end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  puts "Scan stitch: chain $chain, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Connect the supplies of the new buffers
global_connect
