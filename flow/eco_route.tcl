# The ECO's whole route can end with a violation or two that its last rounds
# do not clear. Each net named at one is routed again on its own guide, with
# every other wire kept.
source flow/common.tcl
source flow/fill.tcl
load_stage 12_eco

set block [ord::get_db_block]
set stream [open $reports/12_eco.drc.rpt]
set report [read $stream]
close $stream

# nets at the remaining violations
set nets [dict create]
foreach line [split $report \n] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set name [string map {\\ {}} $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco route: net $name of the router's report is not in the database"
    }
    dict set nets $name $net
  }
}
set violations [regexp -all {violation type:} $report]
puts "eco route: $violations violations, [dict size $nets] nets to route again"

if {$violations} {
  if {![dict size $nets]} {
    error "eco route: $violations violations name no net"
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_thread_count 10
  detailed_route -output_drc $reports/12_eco_route.drc.rpt -droute_end_iter 10 -verbose 1
  set_thread_count 4
} else {
  close [open $reports/12_eco_route.drc.rpt w]
}

# every net with two pins or more is routed
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco route: [llength $unrouted] nets are not routed: [lrange $unrouted 0 19]"
}

finish_stage 12_eco_route
