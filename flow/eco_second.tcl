# The ECO's second round (12_eco_second, from 12_eco), on the first round's
# own routed and extracted wires: what the first round's incremental route
# left over a limit is mended where the wires show the cause, and only the
# nets that it touches are routed again.
#
# On the fourth pass the first round left two kinds of miss that a size or
# a threshold voltage cannot mend (runs/2026-12-27-partition-fourth-pass.rst):
# - a clock leaf whose driver stood 23 um from six of its 20 registers
#   (77.4 ps of slew at TT against 60 ps after four sizes up);
# - signal nets whose driver switched in 30 ps but whose far pins saw up to
#   357 ps at SS: a BUFx10 with 86 loads over 17 x 24 um and a BUFx16f with
#   54 scan-enable pins over a 41 um column, laid out by the route over 100
#   and 65 um of M2 to M4 with 100 to 300 vias. The resistance of the wire,
#   not the driver, sets that slew.
# A leaf is cut at its widest gap (flow/clock_slew.tcl); a signal net is
# split into groups of nearby loads, each behind a buffer of its own.
source flow/common.tcl
source flow/fill.tcl
source flow/corners.tcl
source flow/clock_slew.tcl
source flow/route_layers.tcl
source flow/eco_route.tcl

set eco_source 12_eco
set eco_stage 12_eco_second
# sign-off's clock slew limit at TT
set clock_slew_limit 60
# The kit's slew limit at SS is 320 ps; nets are split from 10% below it,
# the margin of the first round's repair.
set signal_slew_limit 288
# a group of loads behind one buffer: at most this many pins, and within
# this half-perimeter (um)
set group_pins 16
set group_extent 12.0

load_stage_corners $eco_source {slow SS typ TT fast FF}
unset_case_analysis [get_ports scan_en]
define_process_corner -ext_model_index 0 X
read_parasitics $out/$eco_source.spef
report_eco $eco_stage.before

# Signal nets of four loads or more with a load pin over a slew limit (the
# slew at SS, the largest of the three corners).
proc slow_signal_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < 5} continue
    set pins [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]]
    if {![llength $pins]} {
      error "eco second round: net [$net getName] has no pins for the timer"
    }
    foreach pin $pins {
      if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $limit} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Loads cut in two at the median of their larger extent until each group
# holds at most group_pins within group_extent.
proc load_groups {loads} {
  global group_pins group_extent
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set width [expr {([::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs]) / 1000.0}]
  set height [expr {([::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {[llength $loads] <= $group_pins && $width + $height <= $group_extent} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -index $axis $loads]
  set half [expr {[llength $ordered] / 2}]
  return [concat [load_groups [lrange $ordered 0 [expr {$half - 1}]]] [load_groups [lrange $ordered $half end]]]
}

# Each group of a net's loads gets a buffer at its centre, driven by the
# net's driver; the group nearest the driver stays on it, so its loads see
# no added stage. Returns the buffers.
proc split_net {net buffer_master} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $x $y $iterm]
    }
  }
  if {$driver eq "" || [$net getBTerms] ne ""} {
    puts "eco second round: [$net getName] has no cell driver or reaches a port, not split"
    return {}
  }
  set groups [load_groups $loads]
  if {[llength $groups] < 2} {
    puts "eco second round: [$net getName] with [llength $loads] loads is one group, not split"
    return {}
  }
  set centres {}
  set nearest 0
  set nearest_distance inf
  foreach group $groups {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set distance [expr {abs([lindex $centre 0] - [lindex $driver 0]) + abs([lindex $centre 1] - [lindex $driver 1])}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [llength $centres]
    }
    lappend centres $centre
  }
  set buffers {}
  set index -1
  foreach group $groups centre $centres {
    incr index
    if {$index == $nearest} continue
    # a cell and a net never share a name in the netlist
    for {set n 1} {[$block findInst [$net getName]_split$n] ne "NULL" || [$block findNet [$net getName]_split${n}_y] ne "NULL"} {incr n} {}
    set name [$net getName]_split$n
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffer_net [odb::dbNet_create $block ${name}_y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $buffer_net
    }
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  puts "eco second round: [$net getName] ([llength $loads] loads) split into [llength $groups] groups, [llength $buffers] buffers"
  return $buffers
}

remove_fillers
set before [cell_state]
set pins_before [net_pin_state]

# Every edit from here on marks its nets for the incremental global route.
set_route_adjustments
global_route -start_incremental -allow_congestion -congestion_iterations 12

set cut [cut_wide_leaves $clock_slew_limit eco]
puts "eco second round: [dict size $cut] clock drivers and copies placed"

set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set split 0
foreach net [slow_signal_nets $signal_slew_limit] {
  incr split [llength [split_net $net $buffer_master]]
}
puts "eco second round: $split split buffers"

# Placement estimates for the changed nets under the extracted wires of the
# rest (as in flow/eco.tcl).
puts "eco second round: [rename_changed_nets $pins_before eco] nets with new pins renamed"
estimate_parasitics -placement
read_parasitics $out/$eco_source.spef
report_eco $eco_stage.split

# The cut leaves reach their registers at new times: hold in both modes.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
repair_hold_both_modes -hold_margin 3 -max_buffer_percent 1 -verbose
report_eco $eco_stage.repaired

detailed_placement -incremental
check_placement -verbose

set reroute [changed_nets $before $pins_before]
filler_placement [vt_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}]
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations 12 -congestion_report_file $reports/$eco_stage.incremental.rpt -verbose
route_changed_nets $reroute $reports/$eco_stage.drc.rpt

set_case_analysis 0 [get_ports scan_en]
finish_stage $eco_stage
unset_case_analysis [get_ports scan_en]
read_routed_parasitics $eco_stage
report_eco $eco_stage
