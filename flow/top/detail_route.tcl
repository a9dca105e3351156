source flow/top/common.tcl
load_stage_corner 12_global_route SS

# only on a global route without overflow
set stream [open $reports/12_global_route.overflow.txt]
set overflow [lindex [read $stream] 1]
close $stream
if {$overflow != 0} {
  error "detailed route: the global route left $overflow overflowing gcells"
}
read_guides $out/12_global_route.guide

# decap in the gaps before routing, fill after
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
global_connect
check_placement -verbose

detailed_route -output_drc $reports/13_detail_route.drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
finish_stage 13_detail_route
