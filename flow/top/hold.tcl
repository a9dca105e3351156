source flow/top/common.tcl
load_stage_corner 10_timing FF
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree has parasitics.
read_constraints func

# hold at the fast corner, in a session of its own
# Setup was closed at the slow corner, where these buffers cost little.
# hold delay cells
# Each crossing from the control clock took a chain of up to 12 BUFx2,
# over 1,100 of them in the west 100 um of the control registers' row
# channel, where the global route overflowed. An HB4xp67 gives 2.6 times
# the delay of a BUFx2 for 1.4 times its area.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set guarded [hold_setup_guard $out/10_timing.setup_guard.txt]
repair_hold 11_hold
release_setup_guard $guarded

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slacks 11_hold FF
finish_stage 11_hold
