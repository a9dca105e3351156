source flow/common.tcl
source flow/fill.tcl
load_stage 10_route_repair
read_guides $out/10_route_repair.guide

# decap in the gaps before routing, fillers in what is left
# each threshold voltage has its own implant, so each gets its own fill
filler_placement [vt_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}]
global_connect
check_placement -verbose

# ten threads, pinned, so the route repeats exactly
set_thread_count 10
detailed_route -output_drc $reports/11_detail_route.drc.rpt -verbose 1
set_thread_count 4

check_placement -verbose
finish_stage 11_detail_route
