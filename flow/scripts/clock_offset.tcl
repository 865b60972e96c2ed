# Slack between the core and register clocks

# Load the inputs of one corner of a sign-off timing run
# The run's own script names the Liberty files, database, parasitics and
# constraints that sign-off timed, so the figures come from the same.
set folder $::env(OFFSET_TIMING)
set stream [open $folder/sta.tcl]
set text [read $stream]
close $stream
foreach name {libs odb spef sdc} {
  if {![regexp "\nset ::so::$name (\[^\n\]+)" $text -> value]} {
    puts "clock_offset: no $name in $folder/sta.tcl"
    exit 1
  }
  eval [list set $name] $value
}
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
foreach file $sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Report the worst path each way, setup and hold
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach side {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1]
    if {[llength $paths] != 1} {
      puts "clock_offset: no $side path from $from to $to"
      exit 1
    }
    set path [lindex $paths 0]
    puts [format "clock_offset: %s %s %s %.1f ps, %s to %s" $from $to $side [expr {[$path slack] * 1e12}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
  }
}
