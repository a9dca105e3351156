# Hold repair on the routed top at one corner (eco_corner) in one mode,
# with the wires of every touched net taken away for the route stage
# (eco_route.tcl). The stage scripts eco_hold_ff.tcl, eco_hold_tt.tcl and
# eco_hold_shift.tcl set the stage, its source, the corner and the mode.
# The fifth pass's sign-off missed hold at every corner after routing, at
# 454 endpoints (FF), 263 (TT) and 55 (SS),
# mostly the joins' registers behind the partitions' stream outputs, where
# the routed clock and data wires moved the arrivals that the placement
# stages had balanced.
source flow/top/common.tcl
source flow/top/eco_common.tcl
# One mode a session: OpenSTA cannot replace an input delay that has a
# reference pin, so the second mode's SDC stops in a session that read the
# first (axi_aresetn in the shift mode's constraints).
load_stage_corner $eco_source $eco_corner $eco_mode
file delete $reports/$eco_stage.eco.txt

remove_fill
read_routed_parasitics $eco_source
# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree has its extracted wires.
read_constraints $eco_mode
eco_report $eco_stage $eco_mode.before $eco_corner
eco_snapshot

# The shared nets near failing at SS on the routed and clock-balanced wires
# are held (flow/top/eco_guard.tcl); a repair at FF alone cannot see them.
# The second round's stages take the guard that its setup stage wrote
# (eco_guard_stage, flow/top/eco_last_setup.tcl).
if {![info exists eco_guard_stage]} {
  set eco_guard_stage 13_eco_clock
}
set guarded [hold_setup_guard $out/$eco_guard_stage.setup_guard.txt]
repair_hold $eco_stage
release_setup_guard $guarded
eco_report $eco_stage $eco_mode.after $eco_corner

eco_legalize
eco_unroute_touched
eco_report $eco_stage $eco_mode.legalized $eco_corner
report_corner_slacks $eco_stage $eco_corner

# In the shift mode a clock gate whose enable is constant under case
# analysis passes no edge in OpenSTA, so its registers are untimed there
# (sign-off times them); they are listed, not stopped on, as in the shift
# mode's hold stage before routing (scan_hold.tcl).
if {$eco_mode eq "shift"} {
  rename check_constraints check_functional_constraints
  proc check_constraints {} {
    global reports eco_stage
    set file $reports/$eco_stage.unconstrained.txt
    check_setup -verbose > $file
    set stream [open $file]
    set count [regexp -all -line {^  \S} [read $stream]]
    close $stream
    puts "shift mode: $count untimed endpoints, listed in $file"
  }
}
finish_stage $eco_stage
