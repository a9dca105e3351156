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
# channel, where the global route overflowed. An HB4xp67 gives 2.6 times
# the delay of a BUFx2 for 1.4 times its area.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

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
repair_hold 12_route_hold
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
