source flow/top/common.tcl
source flow/fill.tcl
source flow/top/net_names.tcl
load_stage_corner 12_route_hold SS

# only on a global route without overflow
set stream [open $reports/12_route_hold.overflow.txt]
set overflow [lindex [read $stream] 1]
close $stream
if {$overflow != 0} {
  error "detailed route: the global route left $overflow overflowing gcells"
}
read_guides $out/12_route_hold.guide

# decap in the gaps before routing, fillers in what is left
# each threshold voltage has its own implant, so each gets its own fill
filler_placement [vt_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}]
global_connect
check_placement -verbose

# twelve threads, pinned, so the route repeats exactly: at eight, the fourth
# pass's first round took 1 h 34 min, and the top's route has the machine to
# itself. Bounded at 20 rounds, so that a few stubborn spots cannot hold the
# stage for hours: what is left shows in sign-off's routing and drc checks.
# Each round writes its violations (13_detail_route.drc.rpt-N), so a route
# that is stopped still leaves them to read.
set_thread_count 12
detailed_route -output_drc $reports/13_detail_route.drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 20 -verbose 1
set_thread_count 4

# Nets that share their name with an instance take the suffix _net here,
# once the guides (read by net name) have served, so that every extraction
# of this database and of the stages after it names its nodes as the
# netlist does: the ECO stages renamed them only after 13_detail_route.spef
# had been written from this database, the SPEF reader then took the clock
# and join tree nets' nodes for pins of their instances (STA-1652), and hold
# at FF read -302.9 ps on a route that sign-off read at -56.1 ps.
separate_net_names

check_placement -verbose
finish_stage 13_detail_route
