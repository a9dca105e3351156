source flow/common.tcl
source flow/corners.tcl
source flow/route_layers.tcl
load_stage_corners 10_global_route {slow SS typ TT fast FF}
unset_case_analysis [get_ports scan_en]

# The global route stage ends on a fresh route that no repair has seen: its
# last one read +0.9 ps at SS and -3.0 ps at FF, the hold misses being
# clock skew of up to 50 ps that the fresh route gave two neighbouring
# leaves. The same route is made again here (the router repeats exactly at
# a fixed thread count), and only the nets that the last repair changes are
# routed again, so the guides keep the rest of it.
set_route_adjustments
clear_clock_rules
global_route -congestion_iterations 12 -allow_congestion -congestion_report_file $reports/10_route_repair.congestion.rpt -verbose
estimate_parasitics -global_routing
report_slacks 10_route_repair.before

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
global_route -start_incremental -allow_congestion
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 20 -repair_tns 20 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 15 -max_buffer_percent 2 -verbose
repair_hold_both_modes -hold_margin 0 -max_buffer_percent 1 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $reports/10_route_repair.round.rpt
estimate_parasitics -global_routing
write_guides $out/10_route_repair.guide
report_slacks 10_route_repair
puts "pins over the slew limit: [sta::max_slew_violation_count]"

set_case_analysis 0 [get_ports scan_en]
finish_stage 10_route_repair
