source flow/common.tcl
load_stage 7_detail_place

# clock wires on M5, whose resistance the platform's estimate overstates
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAMs leave the tree builder, which would give them a macro tree of their
# own with an early arrival, and join the nearest register leaf afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend macro_clock_pins $iterm
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "clock tree: [llength $macro_clock_pins] SRAM clock pins held out"

# Clock gates in the buffers' threshold voltage. Synthesis gives them RVT,
# which slows down from the fast to the slow corner far more than the SLVT
# buffers do, so gated branches balanced at the slow corner arrived 80 ps
# early at the fast one.
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_[A-Z]+$} $name -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    incr gates
  }
}
puts "clock tree: $gates clock gates in SLVT"

# tree from the clock pin at the middle of the south edge
# SLVT buffers take about a sixth off the insertion delay for a few hundred
# cells, well inside the SLVT share.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40

# each SRAM on the ungated leaf buffer nearest its clock pin
proc behind_gate {inst} {
  while {$inst ne ""} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set next [$other getInst]
        }
      }
    }
    set inst $next
  }
  return 0
}

proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set source ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$source ne "" && $flops && ![behind_gate $source]} {
      lappend leaves $net $source
    }
  }
  return $leaves
}
# A leaf buffer of its own, a copy of the nearest one on the same parent net,
# keeps the SRAM's large pin off that leaf, whose registers would arrive late.
set leaves [leaf_nets]
set copies 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach {net source} $leaves {
    lassign [$source getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $source
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set copy [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$copies]
  set net [odb::dbNet_create $block clknet_sram_$copies]
  $net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $net
  $iterm connect $net
  lassign [$best getLocation] bx by
  $copy setLocation [expr {($bx + $x) / 2}] [expr {($by + $y) / 2}]
  $copy setPlacementStatus PLACED
  incr copies
  puts [format "clock tree: %s/%s on a copy of %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# legal rows again around the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $reports/8_clock_tree.skew.txt
report_clock_min_period > $reports/8_clock_tree.period.txt
finish_stage 8_clock_tree
