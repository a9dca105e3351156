source flow/top/common.tcl
load_stage_corner 12_global_route FF

# hold at the fast corner on the global route's wires, in a session of its
# own since a divided clock takes the slow corner's delays at the fast one
# when both share a session
# The placement stages repair hold on estimated wires, and the fifth pass's
# routed top missed hold by 40.5 ps at FF (454 endpoints, in the joins). The
# grid is routed again here with the global route stage's settings, so that
# the repair sees the routed estimate and each new buffer is routed.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_layer 0.10
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set partition_master [[ord::get_db] findMaster $partition]
$partition_master setType CORE
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -congestion_report_file $reports/12_route_hold.congestion.rpt
global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
$partition_master setType BLOCK
estimate_parasitics -global_routing
read_constraints func
report_corner_slacks 12_route_hold.unrepaired FF

# hold delay cells
# Each crossing from the control clock took a chain of up to 12 BUFx2,
# over 1,100 of them in the west 100 um of the control registers' row
# channel, where the global route overflowed, so the repair has delay
# cells. Here only HB1xp67 (15 ps at FF, 30 ps at SS), as in the hold
# stages' second tier (hold_tiers.tcl): the deficits at this stage are
# small (-16.6 ps at worst on the build of 1b1ac3f's flow), and with
# HB4xp67 as well the repair put 88 to 154 ps at SS on each of its cells,
# three of them on one path from sample_first into the numbering, which
# then missed setup at SS by 102.9 ps.
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]

# The fh ready ports reach the slice registers, which are short of setup
# at SS, and the output registers, which are short of hold at FF. FF alone
# shows no setup, so every net of the ready logic and its trees that reaches
# any register but the output registers (fh*) is held during the repair, as
# is every net that reaches more than a leaf's 12 registers: an open root net
# took one BUFx2 for 44 leaves, 236.8 ps at SS. The nets into registers alone
# stay open, for their own hold. Held to the first register only, the repair
# put an HB4xp67 ahead of a slice register's enable, and setup at SS fell
# from -74.0 to -161.1 ps.
proc ready_reach {net} {
  global reach cone_nets
  set id [$net getId]
  if {[dict exists $reach $id]} {
    return [dict get $reach $id]
  }
  dict set reach $id {0 0}
  dict set cone_nets $id $net
  set other 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set other 1
    } elseif {[$master isSequential]} {
      incr registers
      if {![string match fh* [$inst getName]]} {
        set other 1
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [ready_reach [$output getNet]] next_other next_registers
          set other [expr {$other || $next_other}]
          incr registers $next_registers
        }
      }
    }
  }
  dict set reach $id [list $other $registers]
  return [list $other $registers]
}

set reach {}
set cone_nets {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match fh*_ready [$port getName]] && [$port getNet] ne "NULL"} {
    ready_reach [$port getNet]
  }
}
set changed {}
set held 0
set opened 0
dict for {id net} $cone_nets {
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      incr gates
    }
  }
  lassign [dict get $reach $id] other registers
  set hold [expr {$gates > 0 && ($other || $registers > 12)}]
  if {[$net isDoNotTouch] != $hold} {
    lappend changed $net
    $net setDoNotTouch $hold
  }
  if {$hold} {
    incr held
  } else {
    incr opened
  }
}
puts "route hold: of the fh ready logic, $held nets held, $opened open"

# Hold cells beside their loads
# The repair puts a hold cell beside the driver of the net that it splits.
# On the build of 1b1ac3f's flow an HB4xp67 at a scan_in port drove the
# 170 um wire up to a row 2 partition, with 352 ps of slew and 245 ps of
# delay at SS, and setup at SS read -182.5 ps after this stage (18 such
# endpoints). So each new cell whose loads lie together but further than
# hold_cell_reach um from it moves to their middle: the net's driver keeps
# the long wire that it was sized for, and the hold cell drives only the
# last stretch. A chain moves from its load end, one cell a pass.
set hold_cell_reach 20.0
proc load_middle {net self} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $self} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs] || [llength [$net getBTerms]]} {
    return {}
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
    [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}] $spread]
}
proc place_hold_cells_at_loads {before} {
  global hold_cell_reach
  set block [ord::get_db_block]
  set reach [expr {round($hold_cell_reach * [$block getDbUnitsPerMicron])}]
  set moved {}
  for {set pass 0} {$pass < 12} {incr pass} {
    set count 0
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$master isFiller]} continue
      set output {}
      set inputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
          incr inputs
        }
      }
      if {$output eq {} || $inputs != 1} continue
      set middle [load_middle $output $inst]
      if {![llength $middle]} continue
      lassign $middle x y spread
      if {$spread > $reach} continue
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $cx) + abs($y - $cy) <= $reach} continue
      $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
      dict set moved [$inst getName] 1
      incr count
    }
    if {$count == 0} break
  }
  puts "route hold: [dict size $moved] new cells moved beside their loads"
}

# The shared nets within setup_guard of failing at SS on the global route
# stage's wires are held as well (flow/top/common.tcl).
set guarded [hold_setup_guard $out/12_global_route.setup_guard.txt]
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_hold 12_route_hold
place_hold_cells_at_loads $before
# The moved cells' nets are routed again on the next timing update, and
# what the move took from hold at FF is repaired once more.
estimate_parasitics -global_routing
report_corner_slacks 12_route_hold.moved FF
repair_hold 12_route_hold
place_hold_cells_at_loads $before
release_setup_guard $guarded
foreach net $changed {
  $net setDoNotTouch [expr {![$net isDoNotTouch]}]
}
detailed_placement
check_placement -verbose

file delete $reports/12_route_hold.congestion.rpt
utl::teeStringBegin
$partition_master setType CORE
global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/12_route_hold.congestion.rpt -verbose
$partition_master setType BLOCK
count_overflow 12_route_hold $reports/12_route_hold.congestion.rpt [utl::teeStringEnd]

estimate_parasitics -global_routing
write_guides $out/12_route_hold.guide
report_corner_slacks 12_route_hold FF
finish_stage 12_route_hold
