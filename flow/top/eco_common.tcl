# Procedures of the top's repair stages after the detailed route. Each
# stage loads one corner alone, as every top stage does, since a divided
# clock takes the slow corner's delays at the fast one when both share a
# session.
source flow/fill.tcl
source flow/top/net_names.tcl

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

# The snapshot to a file and back, so that a later stage of the same repair
# round sees every cell and net that the round changed (13_eco_last_route
# takes the one written before 13_eco_last_setup's repair).
proc eco_snapshot_write {file} {
  global eco_cells eco_pins
  set stream [open $file w]
  puts $stream [list $eco_cells $eco_pins]
  close $stream
}

proc eco_snapshot_read {file} {
  global eco_cells eco_pins
  if {![file exists $file]} {
    error "eco: the snapshot $file is missing"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[llength $text] != 2} {
    error "eco: the snapshot $file does not hold two dictionaries"
  }
  lassign $text eco_cells eco_pins
  puts "eco: snapshot of [dict size $eco_cells] cells and [dict size $eco_pins] nets read from $file"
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

  # A new cell keeps one site free on each side, so that its pins and those
  # of the cells beside it keep their access points for the router.
  set added {}
  foreach inst $changed {
    if {![dict exists $eco_cells [$inst getName]]} {
      lappend added $inst
    }
  }
  foreach inst $added {
    dpl::set_padding_inst $inst 1 1
  }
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
  foreach inst $added {
    dpl::set_padding_inst $inst 0 0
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

# nets that a detailed route's report names, on the lines that match a
# pattern (every line by default)
proc report_nets {file {pattern *}} {
  set block [ord::get_db_block]
  if {![file exists $file]} {
    error "eco: the detailed route's report $file is missing"
  }
  set stream [open $file]
  set names {}
  foreach line [split [read $stream] \n] {
    if {![string match $pattern $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $stream
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      # renamed apart from an instance after the report was written
      set net [$block findNet ${name}_net]
    }
    if {$net eq "NULL"} {
      error "eco: the report $file names $name, which is no net of the design"
    }
    lappend nets $net
  }
  return $nets
}

# signal nets of two pins or more without wires
proc unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# The incremental global route takes a net again only when it is new or its
# pins move in the same session, so a net that an earlier stage left
# without wires would get no guides and no wires. Once the incremental
# route has started, each such net is destroyed and made again under its
# own name on the same pins.
proc eco_mark_unwired_nets {} {
  set block [ord::get_db_block]
  set marked 0
  foreach net [unwired_nets] {
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set name [$net getName]
    set type [$net getSigType]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach bterm $bterms {
      $bterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach bterm $bterms {
      $bterm connect $net
    }
    $net setDoNotTouch $held
    incr marked
  }
  puts "eco: $marked nets without wires marked for the router"
}

# A pin without an access point stops the detailed route (DRT-1231) once
# the router has to rip up the pin's net, which can be hours in. After an
# ECO stage's legalization the router's pin access runs first, and every
# pin within 2 um of a changed cell that has no access point moves the
# changed cells near it and its own cell with two free sites on each side.
# The nets of every cell involved lose their wires. At most three rounds;
# what is left is listed and the route goes on.
proc eco_pin_access {stage} {
  global reports
  set report $reports/$stage.pin_access.txt
  for {set round 1} {$round <= 3} {incr round} {
    set_thread_count 14
    pin_access
    set_thread_count 4
    eco_index_cells
    set blocked [dict create]
    foreach inst [eco_changed_cells] {
      foreach near [eco_insts_near $inst 2.0] {
        foreach iterm [$near getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          if {[llength [$iterm getPrefAccessPoints]] > 0} continue
          dict set blocked [$near getName]/[[$iterm getMTerm] getName] $near
        }
      }
    }
    set stream [open $report a]
    puts $stream "round $round: [dict size $blocked] pins without access point within 2 um of a changed cell"
    foreach pin [lsort [dict keys $blocked]] {
      puts $stream "  $pin"
    }
    close $stream
    puts "eco: pin access round $round, [dict size $blocked] pins without access point within 2 um of a changed cell"
    if {[dict size $blocked] == 0} {
      return 0
    }
    if {$round == 3} {
      return [dict size $blocked]
    }
    eco_free_pins [lsort -unique [dict values $blocked]]
  }
}

# cells that differ from the snapshot in place or footprint, or are new
proc eco_changed_cells {} {
  global eco_cells
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set name [$inst getName]
    if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq [list [$inst getLocation] [eco_footprint $master]]} continue
    lappend changed $inst
  }
  return $changed
}

# a coarse index of the standard cells' boxes, 10 um a bin
proc eco_index_cells {} {
  global eco_grid eco_grid_step
  set block [ord::get_db_block]
  set eco_grid_step [expr {10 * [$block getDbUnitsPerMicron]}]
  set eco_grid [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $eco_grid_step}]} {$column <= [$box xMax] / $eco_grid_step} {incr column} {
      for {set row [expr {[$box yMin] / $eco_grid_step}]} {$row <= [$box yMax] / $eco_grid_step} {incr row} {
        dict lappend eco_grid $column,$row $inst
      }
    }
  }
}

# standard cells whose boxes come within a distance (um) of a cell's box
proc eco_insts_near {inst distance} {
  global eco_grid eco_grid_step
  set reach [expr {round($distance * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set found [dict create]
  for {set column [expr {$x0 / $eco_grid_step}]} {$column <= $x1 / $eco_grid_step} {incr column} {
    for {set row [expr {$y0 / $eco_grid_step}]} {$row <= $y1 / $eco_grid_step} {incr row} {
      if {![dict exists $eco_grid $column,$row]} continue
      foreach near [dict get $eco_grid $column,$row] {
        set other [$near getBBox]
        if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
        dict set found [$near getName] $near
      }
    }
  }
  return [dict values $found]
}

# The cells of pins without an access point, and the changed cells near
# them, are legalized again with two free sites on each side while every
# other cell is locked. The nets of the moved cells and of the cells near
# them lose their wires.
proc eco_free_pins {insts} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] $inst
  }
  set changed [dict create]
  foreach inst [eco_changed_cells] {
    dict set changed [$inst getName] 1
  }
  foreach inst $insts {
    foreach near [eco_insts_near $inst 2.0] {
      if {[dict exists $changed [$near getName]]} {
        dict set moving [$near getName] $near
      }
    }
  }
  set nets [dict create]
  dict for {name inst} $moving {
    foreach near [list $inst {*}[eco_insts_near $inst 2.0]] {
      foreach iterm [$near getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $moving [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  dict for {name inst} $moving {
    dpl::set_padding_inst $inst 2 2
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name inst} $moving {
    dpl::set_padding_inst $inst 0 0
  }
  check_placement -verbose
  eco_index_cells
  dict for {name inst} $moving {
    foreach near [eco_insts_near $inst 2.0] {
      foreach iterm [$near getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set unrouted 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: [dict size $moving] cells legalized again with two free sites a side, $unrouted nets lose their wires"
}

# The route of an ECO stage's changes, once its incremental global route
# has started and its cells are legalized: the pin access check, the nets
# without wires marked, decap and fill in the gaps, the incremental global
# route's end and the detailed route at fourteen pinned threads, bounded
# at a number of rounds. If the router still stops on a pin without an
# access point, that pin's cell moves as above and the route runs again
# from a new incremental global route, at most twice.
proc eco_route_changes {stage rounds} {
  global reports partition route_congestion_iterations
  set partition_master [[ord::get_db] findMaster $partition]
  file delete $reports/$stage.pin_access.txt
  for {set attempt 1} {1} {incr attempt} {
    eco_pin_access $stage
    eco_mark_unwired_nets
    filler_placement [vt_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}]
    global_connect
    $partition_master setType CORE
    global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations \
      -congestion_report_file $reports/$stage.incremental.rpt -verbose
    $partition_master setType BLOCK
    check_placement -verbose

    set log $reports/$stage.route.$attempt.log
    file delete $reports/$stage.drc.rpt
    set_thread_count 14
    set failed [catch {tee -file $log [list detailed_route -output_drc $reports/$stage.drc.rpt \
      -drc_report_iter_step 1 -droute_end_iter $rounds -verbose 1]} message]
    set_thread_count 4
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {!$failed} {
      # The router's last count goes to the log. A route that ends clean
      # may leave no report, which is then written empty.
      set counts [regexp -all -inline {Number of violations = (\d+)} $text]
      if {$counts eq {}} {
        error "eco: no violation count in the detailed route's log $log"
      }
      set count [lindex $counts end]
      if {![file exists $reports/$stage.drc.rpt]} {
        if {$count != 0} {
          error "eco: the router counts $count violations but wrote no report"
        }
        set stream [open $reports/$stage.drc.rpt w]
        close $stream
      }
      puts "eco: the detailed route ends with $count violations"
      return
    }
    if {$message ne "DRT-1231" || $attempt == 3 \
        || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text - pin]} {
      error "eco: the detailed route stopped ($message), see $log"
    }
    set pin [string map {\\ {}} $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: the router names the pin $pin, whose cell is not in the design"
    }
    puts "eco: the detailed route stopped on $pin without an access point; that cell moves and the route runs again"
    remove_fill
    $partition_master setType CORE
    global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
    $partition_master setType BLOCK
    eco_index_cells
    eco_free_pins [list $inst]
  }
}

# The global route's gcells are 0.57 um wide, and the one that holds a
# partition's edge pins lies almost wholly inside the partition, where M4 to
# M6 are obstructed but M7 is open. The router counts M7 capacity there, so
# a net that runs north-south on M7 can come down onto a pin through the
# partition's obstruction (seven join stream inputs at the east partitions'
# east pins on the build of d55efd5). So each partition edge gets an M7
# blockage 0.6 um deep for the route of an ECO stage: the router then comes
# down outside the partition and enters the pin on M4. Every signal net
# with M7 wires there loses them. The blockages go again after the route.
proc block_edge_m7 {} {
  global edge_blockages
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set depth [expr {round(0.6 * $micron)}]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set edge_blockages {}
  set strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend strips [list [$box xMin] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]]
    lappend strips [list [expr {[$box xMax] - $depth}] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach strip $strips {
    lappend edge_blockages [odb::dbObstruction_create $block $m7 {*}$strip]
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[m7_inside $wire $strips]} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: [llength $edge_blockages] partition edges blocked on M7, $unrouted nets with M7 wires there lose them"
}

# whether a wire has an M7 segment or via within one of the rectangles
proc m7_inside {wire strips} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M7"} continue
      } elseif {[[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc unblock_edge_m7 {} {
  global edge_blockages
  foreach obstruction $edge_blockages {
    odb::dbObstruction_destroy $obstruction
  }
  puts "eco: [llength $edge_blockages] edge blockages removed"
}
