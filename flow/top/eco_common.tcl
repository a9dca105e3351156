# Procedures of the top's two post-route repair stages (eco_hold.tcl at the
# fast corner, eco_route.tcl at the slow one). Each stage loads one corner
# alone, as every top stage does, since a divided clock takes the slow
# corner's delays at the fast one when both share a session.
source flow/fill.tcl

# Verilog and SPEF keep nets and instances in one name space, and the clock
# stages name each tree buffer's and gate copy's output net after the cell
# (clock_tree.tcl, clock_balance.tcl). The SPEF reader then took the
# extracted nodes of such a net (clock_pad_528:8) for pins of the instance
# and dropped them (STA-1652), so every net that shares its name with an
# instance takes the suffix _net before the first extraction, as the final
# stage does for the netlist.
proc separate_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      error "eco: $new_name is taken, so the net $name keeps its instance's name"
    }
    $net rename $new_name
    incr renamed
  }
  puts "eco: $renamed nets renamed apart from instances"
}

# Fill and decap come out, so that new and resized cells find sites; the
# route stage puts them back before the detailed route.
proc remove_fill {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed fill and decap cells removed"
}

# Parasitics: the routed nets from extraction, every other net (those whose
# wires an earlier stage took away, and each one that the repair changes)
# from the placement estimate. The estimate goes first and the SPEF is read
# over it, so that the repair re-estimates only what it touches; estimated
# after the SPEF, or with cells removed after it, the resizer stopped with
# EST-0104 in the partition's repair stage.
# The routed nets' SPEF comes from a session of its own (flow/spef.tcl, by
# make), since OpenROAD's extraction rewrites the routed wires that it reads:
# a database written after it fails the router's rule check, and a detailed
# route that starts from such wires diverges (found on the partition's ECO).
proc read_routed_parasitics {stage} {
  global out
  estimate_parasitics -placement
  read_spef $out/$stage.spef
}

# extraction of the stage's own route, only once its database is written
proc extract_routed_parasitics {name} {
  global kit out
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/$name.spef
  estimate_parasitics -placement
  read_spef $out/$name.spef
}

# cells and connections as they stand, to find what a repair touches
proc eco_footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} name
  return $name
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_snapshot {} {
  global eco_cells eco_pins
  set block [ord::get_db_block]
  set eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] [list [$inst getLocation] [eco_footprint [$inst getMaster]]]
  }
  set eco_pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set eco_pins [$net getName] [eco_net_pins $net]
  }
}

# Unchanged cells are locked while new and resized ones are legalized, so
# that only nets near a change lose their wires. A cell that finds no free
# site between locked ones (DPL-0036) frees the locked cells of its 5 um bin
# and those around it for a second try.
proc eco_legalize {} {
  global eco_cells
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq [list [$inst getLocation] [eco_footprint [$inst getMaster]]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] new or changed cells to legalize, [llength $locked] locked"
  if {[catch {detailed_placement} message]} {
    set reach [expr {5 * $micron}]
    set bins [dict create]
    foreach inst $changed {
      lassign [$inst getLocation] x y
      dict set bins [expr {$x / $reach}],[expr {$y / $reach}] 1
    }
    set freed 0
    foreach inst $locked {
      lassign [$inst getLocation] x y
      set column [expr {$x / $reach}]
      set row [expr {$y / $reach}]
      set near 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {[dict exists $bins [expr {$column + $dx}],[expr {$row + $dy}]]} {
            set near 1
          }
        }
      }
      if {$near} {
        $inst setPlacementStatus PLACED
        incr freed
      }
    }
    puts "eco: $message; $freed locked cells freed around the changed ones"
    detailed_placement
  }
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# Wires go from every net whose pins changed and from every net of a cell
# that moved or took another footprint. A swap of threshold voltage keeps
# the pin shapes, so its wires stay.
proc eco_unroute_touched {} {
  global eco_cells eco_pins
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq [list [$inst getLocation] [eco_footprint [$inst getMaster]]]} continue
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
    if {[dict exists $eco_pins $name] && [dict get $eco_pins $name] eq [eco_net_pins $net]} continue
    dict set touched $name $net
  }
  set unrouted 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: [dict size $touched] nets touched, $unrouted of them lose their wires"
  return [dict size $touched]
}

# setup and hold of the loaded corner, appended to the stage's repair
# record under a label (before, after)
proc eco_report {name label tag} {
  global reports
  set stream [open $reports/$name.eco.txt a]
  puts $stream [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $label $tag \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $stream
  puts [exec cat $reports/$name.eco.txt]
}
