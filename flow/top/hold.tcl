source flow/top/common.tcl
source flow/top/hold_tiers.tcl
load_stage_corner 10_timing FF
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree has parasitics.
read_constraints func

# hold at the fast corner, in a session of its own
# Setup was closed at the slow corner, where these buffers cost little.
# hold delay cells, large deficits first (flow/top/hold_tiers.tcl)
repair_hold_in_tiers 11_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slacks 11_hold FF
finish_stage 11_hold
