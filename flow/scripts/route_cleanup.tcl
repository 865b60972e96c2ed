# Route cleanup

# Reroute the nets of the router's last markers
# The router's last iterations can trade one or two markers back and
# forth at a crowded spot and stop with them, and a plain second pass
# keeps them. Each pass takes the wires of the nets that the markers
# name off and routes them again along their global-route guides.
proc marker_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets $name
      }
    }
  }
  return [list [regexp -all -line {^\s*violation type:} $text] [lsort -unique $nets]]
}

set block [ord::get_db_block]
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
lassign [marker_nets $route_report] markers nets
# A few markers only: more point at the placement, and taking that many
# nets off made them worse. A pass that does not lower the count ends it.
if {$markers > 20} {
  puts "route cleanup: $markers markers, too many to reroute by net"
}
for {set pass 1} {$markers > 0 && $markers <= 20 && $pass <= 2} {incr pass} {
  puts "route cleanup: pass $pass on $markers markers, rerouting [llength $nets] nets"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::all_args
  set before $markers
  lassign [marker_nets $route_report] markers nets
  if {$markers >= $before} {
    break
  }
}
puts "route cleanup: $markers markers left"
