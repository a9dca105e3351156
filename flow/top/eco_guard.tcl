# Setup guard of the hold repair stages after the detailed route: the
# shared nets within setup_guard ps of failing at SS on the detailed
# route's extracted wires (write_setup_guard, flow/top/common.tcl). The
# hold stages see one fast or typical corner alone; on the route of
# 1b1ac3f's flow their repair (2,043 buffers at FF) took setup at SS from
# -6,987 ps of total negative slack to -23,433 ps.
source flow/top/common.tcl
source flow/top/eco_common.tcl
load_stage_corner 13_detail_route SS
read_routed_parasitics 13_detail_route
read_constraints func
write_setup_guard $out/13_detail_route.setup_guard.txt
