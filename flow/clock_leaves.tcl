source flow/common.tcl
source flow/corners.tcl
source flow/clock_slew.tcl
source flow/route_layers.tcl
load_stage_corners 9_timing {slow SS typ TT fast FF}
unset_case_analysis [get_ports scan_en]

# Clock leaves over the slew limit on the global route's wires, before any
# hold repair. On the third pass they were left to the ECO after routing,
# whose clock step moved the SRAMs' and some scan links' clock after the
# hold repair had balanced them (hold -10.7 ps at FF, -3.2 ps at TT). The
# global route's estimate reads more pins over than the routed wires (504
# against 361 over 55 ps at TT), so the ECO's limit serves here too.
# The edits go into a database of their own: after them, in the same session,
# every repair on the global route's parasitics stopped with EST-0104
# (inconsistent parasitics state), and the global route stage routes again.
route_fresh $reports/10_clock_leaves.congestion.rpt
estimate_parasitics -global_routing

set clock_slew_limit 55
puts "clock pins over $clock_slew_limit ps at TT on the global route: [llength [slow_clock_pins $clock_slew_limit]]"
set changed [resize_clock_drivers $clock_slew_limit tree]
set changed [dict merge $changed [cut_wide_leaves $clock_slew_limit tree]]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
finish_stage 10_clock_leaves
