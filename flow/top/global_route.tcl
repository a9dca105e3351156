source flow/top/common.tcl
load_stage_corner 11_scan_hold SS

# signals on M2 to M7, M8 and M9 for the grid alone
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_layer 0.20
# The tree builder gives the root nets a double-spacing rule, which the
# router drops net by net under congestion, each time starting its extra
# rounds again, so the clock nets are routed at normal spacing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Overflow left after the extra rounds is counted in the stage report, and
# the detailed route refuses to start on it.
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $reports/12_global_route.congestion.rpt -verbose

# setup repair on the routed estimate at the slow corner
estimate_parasitics -global_routing
read_constraints func
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$setup_margin / 2}] -repair_tns $repair_tns_percent -skip_last_gasp -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/12_global_route.incremental.rpt
count_overflow 12_global_route $reports/12_global_route.incremental.rpt

estimate_parasitics -global_routing
write_guides $out/12_global_route.guide
report_corner_slacks 12_global_route SS
finish_stage 12_global_route
