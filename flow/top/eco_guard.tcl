# Setup guard of the hold repair stages after the detailed route: the
# shared nets within setup_guard ps of failing at SS on the extracted wires
# of the clock balance after the detailed route (eco_clock.tcl), whose
# changed clock nets have placement estimates (write_setup_guard,
# flow/top/common.tcl). The hold stages see one fast or typical corner
# alone; on the route of 1b1ac3f's flow their repair (2,043 buffers at FF)
# took setup at SS from -6,987 ps of total negative slack to -23,433 ps.
source flow/top/common.tcl
source flow/top/eco_common.tcl
load_stage_corner 13_eco_clock SS
read_routed_parasitics 13_eco_clock
read_constraints func
write_setup_guard $out/13_eco_clock.setup_guard.txt
