# What the ECO's bounded route leaves: the nets at its remaining violations
# lose their wires and are routed again with every other wire kept, and any
# unrouted net then stops the flow. This diverged (1,976,835 violations in
# the first round for one net) while the ECO wrote its database after an
# extraction, which rewrites the routed wires; it no longer does.
source flow/common.tcl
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
      error "eco check: net $name of the router's report is not in the database"
    }
    dict set nets $name $net
  }
}
set violations [regexp -all {violation type:} $report]
puts "eco check: $violations violations, [dict size $nets] nets at them"

if {$violations} {
  puts "eco check: nets at the router's remaining violations: [dict keys $nets]"
  dict for {name net} $nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # pinned as in the ECO's route, and bounded
  set_thread_count 10
  detailed_route -output_drc $reports/12_eco_check.drc.rpt -droute_end_iter 20 -verbose 1
  set_thread_count 4
  set stream [open $reports/12_eco_check.drc.rpt]
  set left [regexp -all {violation type:} [read $stream]]
  close $stream
  puts "eco check: $left violations after routing those nets again"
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
  error "eco check: [llength $unrouted] nets are not routed: [lrange $unrouted 0 19]"
}

finish_stage 12_eco_check
