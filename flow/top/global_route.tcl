source flow/top/common.tcl
load_stage_corner 11_scan_hold SS

# signals on M2 to M7, M8 and M9 for the grid alone
# At 0.20 on M4 to M7 the last 490 overflow (after 15 rounds) lay on the
# horizontal layers of the control registers' stretch of the row channel
# below the north row, up to a fifth over capacity, while the top as a whole
# used 15% of its resources.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_layer 0.10
# The tree builder gives the root nets a double-spacing rule, which the
# router drops net by net under congestion, each time starting its extra
# rounds again, so the clock nets are routed at normal spacing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The global router takes a BLOCK instance as an obstruction on every
# routing layer, M7 included, although the partition's abstract blocks only
# M1 to M6: with the partitions as BLOCKs it put no signal on M7 over them
# and overflowed 245,109 times on M3 and M5 there. As CORE cells their
# obstructions count layer by layer, so the router sees M7 open over them.
# The type is restored once the routing grid is built.
set partition_master [[ord::get_db] findMaster $partition]

# first route, for the design repair
# A few rounds against overflow give each net its layers and its way round
# the partitions. repair_design then mends slew, capacitance and long wires
# on those parasitics, outside the router's incremental mode, and the grid
# is routed afresh below. On run 3's 11_scan_hold this found 692 pins over
# the slew limit and left 93, with 344 buffers in 312 s.
$partition_master setType CORE
global_route -congestion_iterations $route_first_iterations -allow_congestion
$partition_master setType BLOCK
estimate_parasitics -global_routing

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again on the routed wires, as sign-off reads it on extracted ones.
read_constraints func
report_corner_slacks 12_global_route.unrepaired SS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 1 > $reports/12_global_route.unrepaired.paths.txt
report_electrical 12_global_route.unrepaired

# The scan enable and the test mode are lifted from their case analysis,
# as in the repair stage, so that their nets are repaired too.
set held_ports [get_ports {scan_en test_mode}]
unset_case_analysis $held_ports
repair_design -max_wire_length 150 -verbose
set_case_analysis 0 $held_ports
detailed_placement
check_placement -verbose

# Overflow left after the extra rounds is counted in the stage report, and
# the detailed route refuses to start on it.
$partition_master setType CORE
file delete $reports/12_global_route.congestion.rpt
utl::teeStringBegin
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $reports/12_global_route.congestion.rpt -verbose
$partition_master setType BLOCK
count_overflow 12_global_route $reports/12_global_route.congestion.rpt [utl::teeStringEnd]
estimate_parasitics -global_routing
read_constraints func
report_corner_slacks 12_global_route.designed SS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 1 > $reports/12_global_route.designed.paths.txt
report_electrical 12_global_route.designed

# repair on the global route's wires
# The placement estimate gives every net the same wire per micron, while
# the router picks each net's layers and way: the fifth pass read -42.7 ps
# at 10_timing and -353.7 ps in sign-off. Under the router's incremental
# mode each changed net is routed again, so the repair sees the global
# route's parasitics.
# Setup is repaired on every failing endpoint. On the worst tenth alone the
# repair spent most of its passes on one endpoint that it could not move
# and left -54.6 ps and -7,899 ps of TNS; on all of them the same database
# reached -47.1 ps and -525 ps, in 647 s for the whole stage against 599 s.
# repair_design runs above, on the first route, since under the
# incremental mode it routes again after each repeater: it had done 17,000
# of 49,000 nets in 12 minutes.
set route_repair_tns_percent 100
$partition_master setType CORE
global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
$partition_master setType BLOCK
# The join trees' nets are dont_touch against hold repair, but a root net
# that reaches a far branch carried 125 ps of wire on the worst path, so
# the setup repair may buffer the root nets. They are held again after it.
# The net that drives each root buffer is held as well (join_enables.py
# marks the tree's source net, unless a register drives it), and is opened
# too. It was opened while the root stood at the centre of its leaves, where
# an AOI21x1 drove it 31.2 fF away; the root now stands beside its driver,
# and no run has judged the stage with this net held again.
set root_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [string match join*_root [$net getName]]} {
    $net setDoNotTouch 0
    lappend root_nets $net
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match join*_root [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend root_nets $net
    }
  }
}
# No pin swap either, which stops on the joins' dont_touch enable trees
# (ODB-0372, see timing.tcl).
repair_timing -setup -setup_margin $setup_margin -repair_tns $route_repair_tns_percent -skip_last_gasp \
  -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
foreach net $root_nets {
  $net setDoNotTouch 1
}
puts "global route: [llength $root_nets] join tree root nets and their source nets open to the setup repair"

# hold at SS after the setup repair
# The setup repair sizes up hold cells on the crossings from the control
# clock, which took hold at SS from +2.3 to -56.6 ps in the previous flow.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_hold 12_global_route
detailed_placement
check_placement -verbose

file delete $reports/12_global_route.congestion.rpt
utl::teeStringBegin
$partition_master setType CORE
global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/12_global_route.congestion.rpt -verbose
$partition_master setType BLOCK
count_overflow 12_global_route $reports/12_global_route.congestion.rpt [utl::teeStringEnd]

estimate_parasitics -global_routing
read_constraints func
write_guides $out/12_global_route.guide

# late clock arrival of each unit's registers, beside the mean (midway
# between early and late) that the port budgets count from
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e20} continue
  regsub {[.\[].*$} [get_full_name [get_cells -of_objects $pin]] {} group
  dict lappend arrivals $group $arrival
}
set stream [open $reports/12_global_route.latency.txt w]
puts $stream [format "mean clk_core %.1f ps, clk_ctrl %.1f ps" [mean_clock_arrival clk_core] [mean_clock_arrival clk_ctrl]]
dict for {group times} $arrivals {
  if {[llength $times] < 4} continue
  puts $stream [format "%-24s %5d %7.1f %7.1f %7.1f" $group [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $stream
report_corner_slacks 12_global_route SS
report_electrical 12_global_route
# The route stage's hold repair at FF leaves alone the shared nets that are
# within setup_guard of failing at SS on these wires (flow/top/common.tcl).
write_setup_guard $out/12_global_route.setup_guard.txt
finish_stage 12_global_route
