# Route of what an ECO route stage left: the nets of its last violations
# and any signal net still without wires. With nothing left the stage
# passes the database on unchanged.
source flow/top/common.tcl
source flow/top/eco_common.tcl
# The second round's wrapper (eco_last_finish.tcl) sets its own stage and
# source.
if {![info exists eco_stage]} {
  set eco_stage 13_eco_finish
  set eco_source 13_eco_route
}
load_stage_corner $eco_source SS
read_constraints func
set block [ord::get_db_block]
file delete $reports/$eco_stage.eco.txt

set violating {}
foreach net [report_nets $reports/$eco_source.drc.rpt] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend violating $net
  }
}
set unwired [llength [unwired_nets]]
puts "eco: [llength $violating] nets in the ECO route's violations, $unwired signal nets without wires"

if {[llength $violating] > 0 || $unwired > 0} {
  eco_snapshot
  remove_fill
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-$max_layer 0.10
  set partition_master [[ord::get_db] findMaster $partition]
  block_edge_m7
  $partition_master setType CORE
  global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
  $partition_master setType BLOCK
  foreach net $violating {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # twelve rounds: the ECO route's count changed by less than a tenth after
  # its eleventh
  eco_route_changes $eco_stage 12
  unblock_edge_m7
  puts "eco: [llength [unwired_nets]] signal nets without wires after the route"
}

finish_stage $eco_stage
extract_routed_parasitics $eco_stage.after
read_constraints func
eco_report $eco_stage routed SS
report_corner_slacks $eco_stage SS
