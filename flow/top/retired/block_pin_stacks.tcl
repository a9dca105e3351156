# Retired: not part of the build or of continuous integration.
# block_pin_stacks ran in the top's ECO route stage (flow/top/eco_route.tcl,
# called on the detailed route's report before the incremental global route,
# unblock_pin_stacks after the route) in the flow from 2590a6f to d55efd5;
# the ECO route of the build of b604840 ran with it
# (runs/2026-12-28-top-route-eco.rst). Six of the seven shorts that it was
# to prevent came back under its blockages, which changed no gcell's
# capacity, and 9a01e22 replaced it with block_edge_m7
# (flow/top/eco_common.tcl). To run it again, check out d55efd5.
# Taken unchanged from flow/top/eco_route.tcl of d55efd5.


# The detailed route of 1b1ac3f's flow reached seven of the joins' stream
# inputs, and one unused pin, at the east partitions' east edge by a via
# stack M7-M6-M5-M4 on the M7 track at x = 599.312 um, the last one west of
# the VDD strap that covers the pin: the stack stands 0.08 um west of the
# pin and inside the partition's obstruction on M4 to M6, and it stayed a
# short for 12 rounds. So each partition pin of a net that the detailed
# route left in a violation with a partition gets a blockage on M5 to M7
# over its inner end, 0.4 um deep and 0.3 um beyond its sides, for the
# route of this stage alone: the net then comes down outside the partition
# and enters the pin on its own layer. Wires of other nets that cross a
# blockage become violations for the route to mend. The blockages go again
# after the route.
proc block_pin_stacks {file} {
  global pin_blockages
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set micron [$block getDbUnitsPerMicron]
  set depth [expr {round(0.4 * $micron)}]
  set side [expr {round(0.3 * $micron)}]
  set pin_blockages {}
  set boxes {}
  foreach net [report_nets $file *inst:*] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} continue
      set pin [$iterm getBBox]
      set outline [$inst getBBox]
      if {[$pin xMax] == [$outline xMax]} {
        set x0 [expr {[$pin xMin] - $depth}]
        set x1 [$pin xMax]
      } elseif {[$pin xMin] == [$outline xMin]} {
        set x0 [$pin xMin]
        set x1 [expr {[$pin xMax] + $depth}]
      } else {
        continue
      }
      set y0 [expr {[$pin yMin] - $side}]
      set y1 [expr {[$pin yMax] + $side}]
      foreach layer {M5 M6 M7} {
        lappend pin_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
      }
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  puts "eco: [llength $boxes] partition pins blocked on M5 to M7 over their inner ends"
}

proc unblock_pin_stacks {} {
  global pin_blockages
  foreach obstruction $pin_blockages {
    odb::dbObstruction_destroy $obstruction
  }
  puts "eco: [llength $pin_blockages] pin blockages removed"
}

