# Route of the second repair round: every net that eco_last_setup.tcl,
# eco_last_hold_ff.tcl and eco_last_hold_shift.tcl touched lost its wires
# there, and is routed here with the first round's route settings
# (eco_route.tcl). The pin access check looks around every cell that the
# round changed, against the snapshot written before its first repair. What
# the route leaves in violation or without wires is routed once more by
# eco_finish.tcl (13_eco_last_finish).
source flow/top/common.tcl
source flow/top/eco_common.tcl
set eco_stage 13_eco_last_route
load_stage_corner 13_eco_last_hold_shift SS
file delete $reports/$eco_stage.eco.txt

remove_fill
read_routed_parasitics 13_eco_last_hold_shift
read_constraints func
eco_report $eco_stage before SS
eco_snapshot_read $out/13_eco_last.snapshot.tcl
puts "eco: [llength [unwired_nets]] signal nets without wires before the route"

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_layer 0.10
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set partition_master [[ord::get_db] findMaster $partition]
block_edge_m7
$partition_master setType CORE
global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
$partition_master setType BLOCK
eco_route_changes $eco_stage 20

unblock_edge_m7
puts "eco: [llength [unwired_nets]] signal nets without wires after the route"

finish_stage $eco_stage
extract_routed_parasitics $eco_stage.after
read_constraints func
eco_report $eco_stage routed SS
report_electrical $eco_stage
report_corner_slacks $eco_stage SS
