# What the ECO's repair route leaves: the nets at its remaining violations
# are listed, and any unrouted net stops the flow.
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
