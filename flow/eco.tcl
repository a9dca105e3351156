source flow/common.tcl
source flow/fill.tcl
source flow/corners.tcl
load_stage_corners 11_detail_route
unset_case_analysis [get_ports scan_en]

# parasitics of the routed wires, one rule set for both corners
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {name} {
  global kit out
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$name.spef
  }
}

remove_fillers
read_routed_parasitics 12_eco.before
report_slacks 12_eco.before

# cells and connections as they stand, to find what the repair touches
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} name
  return $name
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [footprint [$inst getMaster]]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# A register that drives a failing output from far inside goes next to the
# pin with its port buffers, as the relay's ready, whose flop the placer left
# 245 um from its pin against a 700 ps outside delay.
proc output_chain {port} {
  set cells {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {[$driver findITerm CLK] ne "NULL"} {
      return $cells
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# net at the top of a clock net's buffer chain: the clock port or a gate
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {*BUF*} [[$driver getMaster] getName]] && ![string match {*INV*} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# leaf of the same clock root whose driver is nearest to a point
proc nearest_leaf {root x y} {
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$driver eq "" || !$flops || [clock_root $net] ne $root} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The moved register also takes its clock from the leaf nearest the pin.
# Left on its old leaf, its clock wire would run the same distance back and
# arrive late, which costs the output path and the port register skew.
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved {}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  if {[get_property $port slack_max] >= 0} continue
  set cells [output_chain $name]
  if {$cells eq ""} continue
  set box [[$block findBTerm $name] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $micron), [$core xMax] - 4 * $micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $micron), [$core yMax] - 2 * $micron)}]
  set register [lindex $cells end]
  lassign [$register getLocation] rx ry
  if {abs($rx - $x) + abs($ry - $y) <= 30 * $micron} continue
  foreach inst $cells {
    $inst setLocation $x $y
  }
  set clock_pin [$register findITerm CLK]
  set old_leaf [$clock_pin getNet]
  set leaf [nearest_leaf [clock_root $old_leaf] $x $y]
  $clock_pin disconnect
  $clock_pin connect $leaf
  lappend moved {*}$cells
  foreach iterm [$old_leaf getITerms] {
    if {[$iterm isInputSignal]} {
      lappend moved [$iterm getInst]
      break
    }
  }
  puts "eco: [$register getName] and [expr {[llength $cells] - 1}] buffers moved to $name, clocked by [$leaf getName]"
}

# Placement estimates go under the extracted wires, so that every net the
# repair changes or moves is estimated again. Without them the resizer falls
# back to wire loads (EST-0027), and moved cells keep the parasitics of their
# old wires. The fillers go before the estimate, and the SPEF is read on both
# sides of it: estimated with no SPEF read, or with fillers removed after it,
# every later repair stopped with EST-0104.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/12_eco.before.spef
}

# Every edit from here on marks its nets for the incremental global route.
# The router takes the adjustments of its own stage, and -allow_congestion
# with 12 rounds as there. Without them, 10,476 rerouted nets had not
# finished in 18 minutes.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-$max_layer 0.15
global_route -start_incremental -allow_congestion -congestion_iterations 12

# The moves and the clock pins above go before the estimate, since a clock
# pin connected after it stopped the next repair with EST-0104. Each moved
# cell and one cell on each old leaf is then shifted by a site and back,
# which marks its nets for the incremental global route and a new estimate.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $moved {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site}] $y
  $inst setLocation $x $y
}

# slew and capacitance first, then hold with the delay cells as at
# placement, then setup
# The routed clock and data nets of the first route broke the 320 ps slew
# limit on 260 pins, where wires ran longer than the placement estimate.
repair_design -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
# Buffer removal under the incremental route stopped with GRT-0703, and
# clones are kept out with it.
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -verbose

# Unchanged cells are locked while the new and resized ones are legalized,
# so that only nets near a change are routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [$inst getLocation] [footprint [$inst getMaster]]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[catch {detailed_placement} message]} {
  # Some hold buffers find no free site between locked cells (DPL-0036),
  # so unchanged cells near a changed one are freed for a second try.
  set reach [expr {5 * $micron}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    dict set bins [expr {$x / $reach}],[expr {$y / $reach}] 1
  }
  set freed 0
  foreach inst $locked {
    lassign [$inst getLocation] x y
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $bins [expr {$column + $dx}],[expr {$row + $dy}]] && [$inst getPlacementStatus] eq "LOCKED"} {
          $inst setPlacementStatus PLACED
          incr freed
        }
      }
    }
  }
  puts "eco: $message, $freed locked cells freed around the changed ones"
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires go from every net whose pins changed, and from every net of a cell
# that moved or took another footprint. A swap of threshold voltage keeps
# the pin shapes, so its wires stay.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [footprint [$inst getMaster]]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# decap and fillers back in the gaps, then route what changed
# each threshold voltage has its own implant, so each gets its own fill
filler_placement [vt_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}]
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations 12 -verbose
set_thread_count 8
# bounded, so that a few stubborn spots cannot hold the stage for an hour;
# what is left shows in sign-off's routing and drc checks
detailed_route -output_drc $reports/12_eco.drc.rpt -droute_end_iter 10 -verbose 1
set_thread_count 4

read_routed_parasitics 12_eco
report_slacks 12_eco
set_case_analysis 0 [get_ports scan_en]
finish_stage 12_eco
