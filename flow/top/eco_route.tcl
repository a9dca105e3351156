# Slew, setup and hold repair of the routed top at the slow corner, then the
# route of everything that the repair stages after the detailed route
# touched or left without wires.
source flow/top/common.tcl
source flow/top/eco_common.tcl
set eco_stage 13_eco_route
load_stage_corner 13_eco_hold_shift SS
file delete $reports/$eco_stage.eco.txt

# Nets of the detailed route's last violations lose their wires, so that
# the router takes them again from the start instead of patching around the
# old ones.
proc unroute_violating_nets {file} {
  set unrouted 0
  foreach net [report_nets $file] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: $unrouted nets of the detailed route's last violations lose their wires"
}

remove_fill
read_routed_parasitics 13_eco_hold_shift
read_constraints func
eco_report $eco_stage before SS
eco_snapshot

# The global route of the whole top is built again for the incremental
# route, with the settings of the global route stage: its layer adjustments,
# clock nets at normal spacing, and the partitions taken as CORE cells while
# the routing grid is built, so that M7 stays open over them.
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

# slew and capacitance with the test ports live, as in the repair stage,
# then setup on every failing endpoint
# No wire length limit here: at 100 um, on the route of 1b1ac3f's flow,
# repair_design buffered 672 routed wires longer than that (709 buffers), each
# one more net for the incremental route; the global route stage has
# buffered long wires already. Setup is repaired on every failing endpoint,
# as in the global route stage: on the worst one alone the repair left
# 1,171 endpoints and -7,673 ps of total negative slack at SS.
set held_ports [get_ports {scan_en test_mode}]
unset_case_analysis $held_ports
repair_design -verbose
set_case_analysis 0 $held_ports
# Buffer removal under the incremental route stopped with GRT-0703 in the
# partition's repair stage, and clones are kept out with it. Pin swap stops
# on the joins' dont_touch enable trees (ODB-0372, see timing.tcl).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
  -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
# Hold at SS as well: after the hold stages at FF and TT, the route of
# 1b1ac3f's flow still read -29.9 ps at SS. This session sees setup at SS,
# so the repair keeps it.
repair_hold $eco_stage
eco_report $eco_stage repaired SS

eco_legalize
set touched [eco_unroute_touched]
unroute_violating_nets $reports/13_detail_route.drc.rpt
eco_route_changes $eco_stage 20
unblock_edge_m7

finish_stage $eco_stage
extract_routed_parasitics $eco_stage.after
read_constraints func
eco_report $eco_stage routed SS
report_corner_slacks $eco_stage SS
