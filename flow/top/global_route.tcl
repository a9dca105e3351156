source flow/top/common.tcl
load_stage_corner 11_hold SS
unset_case_analysis [get_ports scan_en]

# signals on M2 to M7, M8 and M9 for the grid alone
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_layer 0.20
global_route -congestion_iterations 100 -congestion_report_file $reports/12_global_route.congestion.rpt -verbose

# setup repair on the routed estimate at the slow corner
estimate_parasitics -global_routing
read_constraints func
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$setup_margin / 2}] -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/12_global_route.incremental.rpt

estimate_parasitics -global_routing
write_guides $out/12_global_route.guide
report_corner_slacks 12_global_route SS
finish_stage 12_global_route
