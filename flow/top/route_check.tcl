source flow/top/common.tcl
load_stage_corner 12_route_hold SS

# setup and hold at SS after the hold repair at FF, on a fresh global route
# with the route stages' settings, no repair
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
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -congestion_report_file $reports/route_check.congestion.rpt
$partition_master setType BLOCK
estimate_parasitics -global_routing
read_constraints func

report_corner_slacks 12_route_hold.ss SS
set stream [open $reports/12_route_hold.ss.slacks.txt a]
puts $stream [format "SS setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $stream
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} > $reports/12_route_hold.ss.paths.txt
report_interfaces 12_route_hold.ss
