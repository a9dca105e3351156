source flow/common.tcl
source flow/corners.tcl
source flow/route_layers.tcl
load_stage_corners 10_global_route {slow SS typ TT fast FF}
unset_case_analysis [get_ports scan_en]

# The detailed route takes its guides from a fresh global route of the block
# with one more repair, and only the nets that the repair changes are routed
# again, so the guides keep the rest of that route. On the third pass's
# placement a fresh route after the global route stage's rounds read between
# -103.0 and +0.9 ps at SS, and hold misses of up to 50 ps of clock skew
# between neighbouring leaves at FF.
route_fresh $reports/10_route_repair.congestion.rpt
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
