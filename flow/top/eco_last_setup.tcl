# Second repair round on the routed result of the first (13_eco_finish),
# with every net's extracted wires: slew, capacitance, setup and hold at SS
# first, then hold at FF in each mode (eco_last_hold_ff.tcl,
# eco_last_hold_shift.tcl), then one route of everything that the round
# changed (eco_last_route.tcl). The first round repaired setup after its
# hold stages and on estimated wires for every net that it had unrouted;
# sign-off's slack and electrical checks on its final stage (build of
# d55efd5) read setup -15.9 ps at SS, output hold on axi_rdata in the shift
# mode -21.2 ps at FF, and 11 pins over the slew limit. Here the hold stages
# come last, under a setup guard written on this stage's result.
source flow/top/common.tcl
source flow/top/eco_common.tcl
set eco_stage 13_eco_last_setup
load_stage_corner 13_eco_finish SS
file delete $reports/$eco_stage.eco.txt

remove_fill
read_routed_parasitics 13_eco_finish
read_constraints func
eco_report $eco_stage before SS
report_electrical $eco_stage.before
eco_snapshot
# the route stage of this round compares with this snapshot
eco_snapshot_write $out/13_eco_last.snapshot.tcl

# slew and capacitance with the test ports live, as in the first round,
# then setup on every failing endpoint and hold at SS, with the first
# round's options (eco_route.tcl)
set held_ports [get_ports {scan_en test_mode}]
unset_case_analysis $held_ports
repair_design -verbose
set_case_analysis 0 $held_ports
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
  -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
repair_hold $eco_stage
eco_report $eco_stage repaired SS

eco_legalize
eco_unroute_touched
eco_report $eco_stage legalized SS
report_electrical $eco_stage
# the shared nets that the hold stages of this round leave alone
write_setup_guard $out/$eco_stage.setup_guard.txt
finish_stage $eco_stage
report_corner_slacks $eco_stage SS
