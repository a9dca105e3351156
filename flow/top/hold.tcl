source flow/top/common.tcl
load_stage_corner 10_timing FF
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree has parasitics.
read_constraints func
unset_case_analysis [get_ports scan_en]

# hold at the fast corner, in a session of its own
# Setup was closed at the slow corner, where these buffers cost little.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slacks 11_hold FF
finish_stage 11_hold
