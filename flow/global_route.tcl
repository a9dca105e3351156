source flow/common.tcl
source flow/corners.tcl
source flow/clock_slew.tcl
source flow/route_layers.tcl
# the typical corner too, for sign-off's clock slew limit at TT
load_stage_corners 10_clock_leaves {slow SS typ TT fast FF}
unset_case_analysis [get_ports scan_en]

route_fresh $reports/10_global_route.congestion.rpt

estimate_parasitics -global_routing
report_slacks 10_global_route.placed_repair

# the tree on the global route's wires, before hold repair
proc report_clock_arrivals {file} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  foreach pin [get_pins -hierarchical */clk] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  set stream [open $file w]
  puts $stream [format "clock sinks %d, arrival at SS from %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {$sum / [llength $arrivals]}]]
  close $stream
  puts [exec cat $file]
}
# the tree's leaves as the previous stage left them
set clock_slew_limit 55
puts "clock pins over $clock_slew_limit ps at TT on the global route: [llength [slow_clock_pins $clock_slew_limit]]"
report_clock_arrivals $reports/10_global_route.clock.txt

# slew, setup, then hold, on the global route's wires
# The tree is final by now, so hold is repaired on the clock arrivals that
# routing gives, at FF and TT and in both modes; the margins cover the step
# to extracted wires.
# Slew: on the third pass the rounds repaired none, and 73 pins read over
# 320 ps at SS on these wires (220 after routing), among them the scan
# enables of the split clock gates and the enable of two banks' chip selects
# (681 ps); repair_design took under a minute here.
# Setup: the relay's middle_tag registers hold their value through a load
# enable whose loop runs from the west edge to the east slice's inverter and
# back; it read +10.3 ps here and -25.7 ps at SS after routing, so the
# margin covers that step.
# The incremental route after the first round reroutes the repaired nets and
# the cells that legalization moved, which took setup from +10.1 to -87.6 ps
# on the spatial DFT's adder paths, so a second round follows.
set setup_margin 40
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]

# Each round after the first starts from a fresh global route. After two incremental rounds the relay's input paths read
# -87.0 ps at SS, and a fresh route of the same database read +8.9 ps on
# them and -30.2 ps at worst: the incremental route had taken some short nets
# of the new cells round the crowded band (a BUFx3 hold cell drove 26.5 fF).
# Hold is repaired in the functional mode with its margin, and then for the
# shift mode's zero input delay with none, since a margin on the inputs padded
# the relay's inputs with HB3 cells that cost their setup.
foreach round {1 2} {
  if {$round > 1} {
    route_fresh $reports/10_global_route.fresh$round.rpt
    estimate_parasitics -global_routing
    report_slacks 10_global_route.fresh$round
  }
  global_route -start_incremental -allow_congestion
  repair_design -slew_margin 20 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -verbose
  repair_timing -hold -hold_margin 15 -max_buffer_percent 10 -verbose
  repair_hold_both_modes -hold_margin 0 -max_buffer_percent 1 -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/10_global_route.round$round.rpt
  estimate_parasitics -global_routing
  report_slacks 10_global_route.round$round
  puts "pins over the slew limit: [sta::max_slew_violation_count]"
}

report_slacks 10_global_route
puts "pins over the slew limit: [sta::max_slew_violation_count]"

# the functional mode again for the stage's checks
set_case_analysis 0 [get_ports scan_en]
finish_stage 10_global_route
