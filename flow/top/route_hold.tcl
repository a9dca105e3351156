source flow/top/common.tcl
load_stage_corner 12_global_route FF

# hold at the fast corner on the global route's wires, in a session of its
# own since a divided clock takes the slow corner's delays at the fast one
# when both share a session
# The placement stages repair hold on estimated wires, and the fifth pass's
# routed top missed hold by 40.5 ps at FF (454 endpoints, in the joins). The
# grid is routed again here with the global route stage's settings, so that
# the repair sees the routed estimate and each new buffer is routed.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_layer 0.10
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set partition_master [[ord::get_db] findMaster $partition]
$partition_master setType CORE
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
$partition_master setType BLOCK
estimate_parasitics -global_routing
read_constraints func
report_corner_slacks 12_route_hold.unrepaired FF

# hold delay cells
# Each crossing from the control clock took a chain of up to 12 BUFx2,
# over 1,100 of them in the west 100 um of the control registers' row
# channel, where the global route overflowed. An HB4xp67 gives 2.6 times
# the delay of a BUFx2 for 1.4 times its area.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# The fh ready ports' logic up to the join trees is held during the repair,
# so that the delay which the output registers need at FF goes on their own
# gates. At the port it went ahead of every slice register as well: an
# HB4xp67 there cost the ready path 116.5 ps at SS. A net that reaches a
# register stays open.
set ready_nets {}
set front {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match fh*_ready [$port getName]]} {
    lappend front [$port getNet]
  }
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set gates {}
    set to_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set to_register 1
      } else {
        lappend gates [$iterm getInst]
      }
    }
    if {$to_register} continue
    $net setDoNotTouch 1
    lappend ready_nets $net
    foreach gate $gates {
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
  }
  set front $next
}
puts "route hold: [llength $ready_nets] nets of the fh ready logic held"
repair_hold 12_route_hold
foreach net $ready_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose

file delete $reports/12_route_hold.congestion.rpt
utl::teeStringBegin
$partition_master setType CORE
global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/12_route_hold.congestion.rpt -verbose
$partition_master setType BLOCK
count_overflow 12_route_hold $reports/12_route_hold.congestion.rpt [utl::teeStringEnd]

estimate_parasitics -global_routing
write_guides $out/12_route_hold.guide
report_corner_slacks 12_route_hold FF
finish_stage 12_route_hold
