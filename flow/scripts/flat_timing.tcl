# Flat timing across the partitions

# Stop on any missing input
proc require {args} {
  foreach path $args {
    if {![file isfile $path] || [file size $path] == 0} {
      puts "flat_timing: FAIL missing input $path"
      exit 1
    }
  }
}

# Name the part of the design that holds a pin: a copy or the top
proc region {name} {
  if {[regexp {^(u_rank\d+)/} $name -> copy]} {
    return $copy
  }
  return top
}

# List the parts that a path passes, in order
# A few points of short paths come back without their pin; the path's
# own startpoint and endpoint stand for those.
proc parts {end} {
  set names [list [get_full_name [get_property $end startpoint]]]
  foreach point [get_property $end points] {
    if {![catch {get_property $point pin} pin]} {
      lappend names [get_full_name $pin]
    }
  }
  lappend names [get_full_name [get_property $end endpoint]]
  set found {}
  foreach name $names {
    set part [region $name]
    if {[lindex $found end] ne $part} {
      lappend found $part
    }
  }
  return $found
}

# List every failing endpoint with the parts its worst path passes
proc failing {listing kind end} {
  set passed [parts $end]
  puts $listing [format "%-5s %8.1f  %-22s %s  from %s" $kind [get_property $end slack] [join $passed >] \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  return [expr {[llength $passed] > 1}]
}

set started [clock milliseconds]
set step $::env(FLAT_STEP)
set out $::env(FLAT_OUT)
file mkdir $out

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc $::env(FLAT_SDC)
require {*}$::env(FLAT_LEFS) {*}$::env(FLAT_LIBS) $sdc $::env(FLAT_RANK_NETLIST) $::env(FLAT_RANK_SPEF)
if {$step eq "flat"} {
  require $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_ALONE)
}

# Read the cells of this corner
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Time one partition alone
# Its hold slack at each register, on paths that start at one of its own
# registers, is what the flat run compares against.
if {$step eq "alone"} {
  read_verilog $::env(FLAT_RANK_NETLIST)
  link_design nmp_rank
  read_spef $::env(FLAT_RANK_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  set table [open $out/alone.tsv w]
  set kept 0
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {[get_ports -quiet [get_full_name $start]] ne ""} continue
    puts $table [format "%s\t%.2f\t%s" [get_full_name [get_property $end endpoint]] \
      [get_property $end slack] [get_full_name $start]]
    incr kept
  }
  close $table
  puts [format "flat_timing: %s %s alone, %d register ends, hold WNS %.1f ps, setup WNS %.1f ps, %.0f s" \
    $mode $corner $kept [worst_slack -min] [worst_slack -max] [expr {([clock milliseconds] - $started) / 1000.0}]]
  exit 0
}

# Link the top with the partition's netlist under each copy
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_RANK_NETLIST)
link_design -hier nmp_top
set copies $::env(FLAT_COPIES)
foreach copy $copies {
  if {[get_cells -quiet $copy] eq ""} {
    puts "flat_timing: FAIL the top has no instance $copy"
    exit 1
  }
}

# Read the parasitics of the top and of every copy
# FLAT_SKIP_SPEF leaves one copy without its file, to show that the
# annotation check below catches it.
set skipped [expr {[info exists ::env(FLAT_SKIP_SPEF)] ? $::env(FLAT_SKIP_SPEF) : ""}]
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  if {$copy eq $skipped} {
    puts "flat_timing: parasitics of $copy left out"
    continue
  }
  read_spef -path $copy $::env(FLAT_RANK_SPEF)
}

# Count the drivers whose nets have loads but no parasitics
# Unconnected outputs and drivers of dangling nets (unused adder carries,
# spare SRAM outputs and buffers left without input by repair) have no
# wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare [dict create top 0]
set dangling 0
foreach copy $copies {
  dict set bare $copy 0
}
set found 0
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) } $line -> count]} {
    incr found $count
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr listed
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr dangling
    continue
  }
  dict incr bare [region $name]
  if {[tcl::mathop::+ {*}[dict values $bare]] <= 20} {
    puts "flat_timing: no parasitics at $name"
  }
}
if {$listed != $found} {
  puts "flat_timing: FAIL the annotation report counts $found drivers and lists $listed"
  exit 1
}
set unannotated [tcl::mathop::+ {*}[dict values $bare]]
set annotation_parts [join [lmap {part count} $bare { format "%d in %s" $count $part }] {, }]
puts "flat_timing: drivers without parasitics $annotation_parts ($dangling dangling nets left aside)"

# Cut the core clock on a copy of the constraints when asked
# FLAT_PERIOD shows that the slack check catches a period that the
# layout can't meet.
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {![regsub {(create_clock -name clk -period )[0-9.]+} $text "\\1$::env(FLAT_PERIOD)" text]} {
    puts "flat_timing: FAIL no core clock in $sdc"
    exit 1
  }
  set sdc $out/cut_period.sdc
  set stream [open $sdc w]
  puts -nonewline $stream $text
  close $stream
  puts "flat_timing: core clock cut to $::env(FLAT_PERIOD) ps"
}

# Read the mode's constraints with the top's own registers alone
# The port budgets count from the mean clock arrival at the registers,
# which in the top's own sign-off leaves the partitions out, since they
# are black boxes there. Counting the copies' registers too would move
# every port budget by their deeper clock tree, so register queries
# skip them while the constraints are read.
set ::clock_tree_built 1
rename all_registers all_registers_of_design
proc all_registers {args} {
  lmap pin [all_registers_of_design {*}$args] {
    if {[region [get_full_name $pin]] ne "top"} continue
    set pin
  }
}
read_sdc $sdc
rename all_registers {}
rename all_registers_of_design all_registers
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Carry the top's path ends at partition pins into the flat design
# The top's constraints end some exceptions at the copies' pins, which
# are leaf pins of a black box there but module pins here, where no path
# ends. The same paths pass through them, so each such exception is
# given again with -through.
set stream [open $sdc]
set text [read $stream]
close $stream
foreach line [split $text \n] {
  if {[regexp {^\s*(set_false_path|set_multicycle_path)\s(.*)-to\s+(\[get_pins\s+\{?u_rank[^]]*\])(.*)$} $line -> command before pins after]} {
    puts "flat_timing: $command ${before}-through $pins$after"
    eval $command $before -through $pins $after
  }
}

# Derate the partitions' register files as their own constraints do
# The top's constraints name only the macros of the top, and the
# fakeregfile_64x64 sits in the partitions alone. Like the others it has
# a typical view only.
set register_files [get_lib_cells -quiet */fakeregfile_64x64]
if {$register_files ne ""} {
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late 1.10 -cell_delay $register_files
}

# Check the constraints and count the unclocked register pins
with_output_to_variable setup_check { check_setup -verbose }
set stream [open $out/check_setup.txt w]
puts $stream $setup_check
close $stream
with_output_to_variable setup_check { check_setup -verbose -no_clock }
set unclocked [llength [lsearch -all -regexp [split $setup_check \n] {^\s+\S+$}]]

# Keep the unconstrained endpoints that a path still reaches
# The check also lists input ports that drive nothing (unused address and
# data bits) and ends that only a false path reaches, which are left aside.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
set listing [open $out/unconstrained.txt w]
foreach line [split $setup_check \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      puts $listing "unused input  $name"
      continue
    }
    set pin $port
  }
  if {[llength [find_timing_paths -unconstrained -path_delay min_max -to $pin]] == 0} {
    puts $listing "false path    $name"
    continue
  }
  puts $listing "unconstrained $name"
  incr unconstrained
}
close $listing

# Summarize setup and hold
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set failing_list [open $out/failing.txt w]
set setup_failing 0
set setup_crossing 0
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
  if {[get_property $end slack] < 0} {
    incr setup_failing
    incr setup_crossing [failing $failing_list setup $end]
  }
}

# Collect the worst hold path at every endpoint
# The same list gives the failing count and the ends inside the copies.
set hold_failing 0
set hold_crossing 0
set inside [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  set slack [get_property $end slack]
  if {$slack < 0} {
    incr hold_failing
    incr hold_crossing [failing $failing_list hold $end]
  }
  set endpoint [get_full_name [get_property $end endpoint]]
  set copy [region $endpoint]
  if {$copy eq "top" || [region [get_full_name [get_property $end startpoint]]] ne $copy} continue
  if {[parts $end] eq $copy} {
    dict set inside $copy [string range $endpoint [string length $copy/] end] $slack
  }
}
close $failing_list

# Compare hold inside each copy with the partition alone
set alone [dict create]
set stream [open $::env(FLAT_ALONE)]
foreach line [split [read $stream] \n] {
  lassign [split $line \t] endpoint slack
  if {$endpoint ne ""} {
    dict set alone $endpoint $slack
  }
}
close $stream
set table [open $out/inside_hold.txt w]
puts $table [format "%-8s %7s %12s %12s %12s %12s" copy ends "flat WNS" "alone WNS" "worst shift" "mean shift"]
set inside_flat ""
set inside_alone ""
set inside_shift ""
foreach copy $copies {
  set count 0
  set flat_worst ""
  set alone_worst ""
  set worst_shift ""
  set total_shift 0.0
  if {[dict exists $inside $copy]} {
    dict for {endpoint slack} [dict get $inside $copy] {
      if {![dict exists $alone $endpoint]} continue
      set before [dict get $alone $endpoint]
      set shift [expr {$slack - $before}]
      incr count
      set total_shift [expr {$total_shift + $shift}]
      if {$flat_worst eq "" || $slack < $flat_worst} { set flat_worst $slack }
      if {$alone_worst eq "" || $before < $alone_worst} { set alone_worst $before }
      if {$worst_shift eq "" || $shift < $worst_shift} { set worst_shift $shift }
    }
  }
  if {$count == 0} {
    puts $table [format "%-8s %7d %12s %12s %12s %12s" $copy 0 - - - -]
    continue
  }
  puts $table [format "%-8s %7d %12.1f %12.1f %12.1f %12.1f" $copy $count $flat_worst $alone_worst \
    $worst_shift [expr {$total_shift / $count}]]
  if {$inside_flat eq "" || $flat_worst < $inside_flat} { set inside_flat $flat_worst }
  if {$inside_alone eq "" || $alone_worst < $inside_alone} { set inside_alone $alone_worst }
  if {$inside_shift eq "" || $worst_shift < $inside_shift} { set inside_shift $worst_shift }
}
puts $table "Slacks in ps. A shift is the flat slack less the slack alone at the same register,"
puts $table "over the ends whose worst hold path runs wholly inside the copy from one of its registers."

# List the largest losses
set losses {}
dict for {copy ends} $inside {
  dict for {endpoint slack} $ends {
    if {[dict exists $alone $endpoint]} {
      lappend losses [list [expr {$slack - [dict get $alone $endpoint]}] $slack $copy/$endpoint]
    }
  }
}
puts $table ""
puts $table [format "%8s %8s  %s" shift flat endpoint]
foreach loss [lrange [lsort -real -index 0 $losses] 0 19] {
  puts $table [format "%8.1f %8.1f  %s" {*}$loss]
}
close $table

# Write the five worst paths of each kind in full
# A path that runs through more than one part of the design is marked
# with the parts it passes, in order.
foreach {side word} {max setup min hold} {
  set listing [open $out/$word.rpt w]
  set number 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr number] > 5} break
    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set passed [parts $end]
    set crossing [expr {[llength $passed] > 1 ? "crosses [join $passed { > }]" : "inside $passed"}]
    puts $listing [format "Path %d: slack %.1f ps, %s" $number [get_property $end slack] $crossing]
    puts $listing "  from $start"
    puts $listing "  to   $endpoint"
    with_output_to_variable text {
      report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts $listing $text
  }
  close $listing
}

# Judge the run and write its figures
set faults {}
if {$setup_wns < 0} { lappend faults "negative setup slack" }
if {$hold_wns < 0} { lappend faults "negative hold slack" }
if {$unconstrained > 0} { lappend faults "$unconstrained unconstrained endpoints" }
if {$unclocked > 0} { lappend faults "$unclocked unclocked register pins" }
if {$unannotated > 0} { lappend faults "$unannotated drivers without parasitics ($annotation_parts)" }
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set stream [open $out/figures.tsv w]
puts $stream [join [list $mode $corner \
  [format %.1f $setup_wns] [format %.1f $setup_tns] $setup_failing/$setup_crossing \
  [format %.1f $hold_wns] [format %.1f $hold_tns] $hold_failing/$hold_crossing \
  $unconstrained $unclocked $unannotated \
  [expr {$inside_flat eq "" ? "-" : [format %.1f $inside_flat]}] \
  [expr {$inside_alone eq "" ? "-" : [format %.1f $inside_alone]}] \
  [expr {$inside_shift eq "" ? "-" : [format %.1f $inside_shift]}] \
  [format %.0f $seconds] $verdict [join $faults {; }]] \t]
close $stream
puts [format "flat_timing: %s %s setup WNS %.1f ps TNS %.1f ps (%d failing, %d across a boundary), hold WNS %.1f ps TNS %.1f ps (%d failing, %d across a boundary)" \
  $mode $corner $setup_wns $setup_tns $setup_failing $setup_crossing $hold_wns $hold_tns $hold_failing $hold_crossing]
puts [format "flat_timing: %s %s %s in %.0f s%s" $mode $corner $verdict $seconds \
  [expr {[llength $faults] ? ": [join $faults {, }]" : ""}]]
if {[llength $faults]} {
  exit 1
}
