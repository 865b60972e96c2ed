# Scan flop swap

# Find the scan enable net
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin under the same name
# The twins have two more pins, which swapMaster refuses, so each flop
# is made anew and takes over its nets. SI stays open until stitching.
set swapped 0
set without_twin {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend without_twin [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops"
if {[llength $without_twin]} {
  puts "Scan swap: [llength $without_twin] flops or latches have no scan twin: [lrange $without_twin 0 9]"
}
