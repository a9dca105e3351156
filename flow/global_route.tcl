source flow/common.tcl
source flow/corners.tcl
load_stage_corners 9_timing
unset_case_analysis [get_ports scan_en]

# The placer saw more room kept back (0.50, 0.30 and 0.20 from M2 up), so it
# spread the cells with margin. The router gets the platform's 0.25 on M2 and
# less above, since the one crowded spot, below the read gap of the bank row
# where the eight banks' read data meet the pass and relay feedthroughs,
# overflowed on M3 to M6 with 50% of the tracks unused overall. The detailed
# router counts real tracks and resolves what is left there.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-$max_layer 0.15
# The tree's nets carry a double-spacing rule. At the crowded spot the
# router dropped it net by net, each time starting its overflow rounds again
# (over 40 minutes), so the clock nets are routed at normal spacing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_iterations 12 -allow_congestion -congestion_report_file $reports/10_global_route.congestion.rpt -verbose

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
report_clock_arrivals $reports/10_global_route.clock.txt

# setup, then hold, on the global route's wires
# The tree is final by now, so hold is repaired on the clock arrivals that
# routing gives; the margins cover the step to extracted wires. Slew was
# repaired after the tree (repair_design on the routed estimate made no
# progress in five minutes at this size).
# The incremental route after the first round reroutes the repaired nets and
# the cells that legalization moved, which took setup from +10.1 to -87.6 ps
# on the spatial DFT's adder paths, so a second round follows.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
foreach round {1 2} {
  global_route -start_incremental -allow_congestion
  repair_timing -setup -setup_margin 10 -repair_tns 20 -verbose
  repair_timing -hold -hold_margin 15 -max_buffer_percent 10 -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/10_global_route.round$round.rpt
  estimate_parasitics -global_routing
  report_slacks 10_global_route.round$round
}

estimate_parasitics -global_routing
write_guides $out/10_global_route.guide
report_slacks 10_global_route

# the functional mode again for the stage's checks
set_case_analysis 0 [get_ports scan_en]
finish_stage 10_global_route
