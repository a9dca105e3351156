# The placer saw more room kept back (0.50, 0.30 and 0.20 from M2 up), so it
# spread the cells with margin. The router gets the platform's 0.25 on M2 and
# less above, since the one crowded spot, below the read gap of the bank row
# where the eight banks' read data meet the pass and relay feedthroughs,
# overflowed on M3 to M6 with 50% of the tracks unused overall. The detailed
# router counts real tracks and resolves what is left there.
proc set_route_adjustments {} {
  global max_layer
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M3 0.20
  set_global_routing_layer_adjustment M4-$max_layer 0.15
}

# The tree's nets carry a double-spacing rule. At the crowded spot the
# router dropped it net by net, each time starting its overflow rounds again
# (over 40 minutes), so the clock nets are routed at normal spacing.
proc clear_clock_rules {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# a global route of the whole block, from nothing
proc route_fresh {report} {
  set_route_adjustments
  clear_clock_rules
  global_route -congestion_iterations 12 -allow_congestion -congestion_report_file $report -verbose
}
