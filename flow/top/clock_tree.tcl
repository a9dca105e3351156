source flow/top/common.tcl
load_stage 7_detail_place
set ::clock_tree_built 1
read_constraints func

# clock wires on M5, whose resistance the platform's estimate overstates
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($unit)}]
set die_height [expr {[$die yMax] / double($unit)}]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set pad_master [[ord::get_db] findMaster $pad_buffer]
set root_net [[$block findBTerm $clock_port] getNet]

# a buffer of the tree, placed at x y um, from input_net to a new net
proc tree_buffer {name master x y input_net} {
  global block unit
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
  return $net
}

# repeaters from input_net along a path of corner points, one every
# trunk_step um or less, the last at the path's end
proc tree_path {name input_net points} {
  global trunk_master trunk_step
  set net $input_net
  set index 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length < 1.0 && $index} continue
    set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
      set net [tree_buffer ${name}_$index $trunk_master $x $y $net]
      incr index
    }
    set x0 $x1
    set y0 $y1
  }
  return $net
}

proc centre {iterm} {
  global unit
  set box [$iterm getBBox]
  return [list [expr {[$box xCenter] / double($unit)}] [expr {[$box yCenter] / double($unit)}]]
}

# the control clock's mux and its divider, found from the mux output pin
set mux_pin [get_pins $ctrl_clock_pin]
set mux [$block findInst [get_full_name [get_cells -of_objects $mux_pin]]]
set ctrl_net [[$mux findITerm Y] getNet]
# back through buffers and the inverter after its QN to the divider register
set divider ""
set net [[$mux findITerm A1] getNet]
while {$net ne "NULL"} {
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq "" || ![regexp {^(BUF|INV)x} [[$source getMaster] getName]]} {
    set divider $source
    break
  }
  set net [[$source findITerm A] getNet]
}
if {$divider eq "" || ![string match SDFH* [[$divider getMaster] getName]]} {
  error "clock tree: no divider register drives [get_full_name $mux_pin]"
}
set bypass [$mux findITerm B1]
if {[$bypass getNet] ne $root_net} {
  error "clock tree: the bypass input of the control clock mux is not on $clock_port"
}

# core clock sinks: partitions, the top's registers and clock gates
set partition_pins {}
set sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $partition} {
    dict set partition_pins [$inst getName] $iterm
  } elseif {$iterm ne $bypass && $inst ne $divider} {
    lappend sinks $iterm
  }
}
if {[dict size $partition_pins] != 8} {
  error "clock tree: expected 8 partition clock pins on $clock_port, found [dict size $partition_pins]"
}
foreach iterm [concat [dict values $partition_pins] $sinks [list $bypass [$divider findITerm CLK]]] {
  $iterm disconnect
}

# core trunk: south channel to the centre line, then up the middle channel
# Row c's partitions take their clock at the middle of their south edges, so
# the spine stops in the channel just south of each row.
set row_y {}
set west_x 0
set east_x $die_width
foreach {name iterm} $partition_pins {
  regexp {u_part_c(\d)_p(\d)} $name -> row column
  lassign [centre $iterm] x y
  set channel [expr {$row == 0 ? $south_channel : $row_channel}]
  dict set row_y $row [expr {$y - $channel / 2}]
  set box [[$iterm getInst] getBBox]
  if {$column == 0} {
    set west_x [expr {max($west_x, [$box xMax] / double($unit))}]
  } else {
    set east_x [expr {min($east_x, [$box xMin] / double($unit))}]
  }
}
set centre_x [expr {($west_x + $east_x) / 2}]
set corner_x [expr {$west_channel / 2}]
set south_y [dict get $row_y 0]
set first [tree_buffer clock_trunk_root $trunk_master $corner_x $south_y $root_net]
set spine [tree_path clock_trunk_south $first [list [list $corner_x $south_y] [list $centre_x $south_y]]]
set spine_nets [dict create 0 $spine]
for {set row 1} {$row < 4} {incr row} {
  set spine [tree_path clock_trunk_spine_$row $spine [list [list $centre_x [dict get $row_y [expr {$row - 1}]]] \
    [list $centre_x [dict get $row_y $row]]]]
  dict set spine_nets $row $spine
}

# row branches to each partition's clock pin
# Lower rows leave the spine earlier, so each row is padded by the spine
# buffers that it skips, and the measured arrivals are matched below.
set partition_feeds {}
foreach {name iterm} $partition_pins {
  regexp {u_part_c(\d)_p(\d)} $name -> row column
  lassign [centre $iterm] pin_x pin_y
  set y [dict get $row_y $row]
  set side [expr {$column == 0 ? -1 : 1}]
  set net [dict get $spine_nets $row]
  for {set pad 0} {$pad < 3 - $row} {incr pad} {
    set net [tree_buffer clock_row_${row}_${column}_pad_$pad $trunk_master [expr {$centre_x + $side * 2.0}] $y $net]
  }
  set net [tree_path clock_row_${row}_$column $net [list [list $centre_x $y] [list [expr {$pin_x - $side * 1.0}] $y]]]
  set net [tree_buffer clock_pin_${row}_$column [[ord::get_db] findMaster $pin_buffer] $pin_x $y $net]
  $iterm connect $net
  dict set partition_feeds $name $net
}

# register groups of the top by channel
# Each group is one tap, whose tree the tree builder makes, so the rx and
# fh port registers each hang on one balanced tap. A clock gate of a group
# takes the clock ahead of the tap and is padded on its own, since its
# registers come after the gate's delay. The rest (clocking at the
# corner and the reset registers beside the partitions' pins) share a fourth.
set groups {west {} east {} north {} rest {}}
foreach iterm $sinks {
  lassign [centre $iterm] x y
  if {$x < $west_channel + $group_margin} {
    set group west
  } elseif {$x > $die_width - $east_channel - $group_margin} {
    set group east
  } elseif {$y > $die_height - $north_channel - $group_margin} {
    set group north
  } else {
    set group rest
  }
  dict lappend groups $group $iterm
}

# each group's feed: from the trunk's first buffer, or from the centre for
# the east channel, along the channels to the group's centroid
set taps {}
set tap_nets {}
set feed_groups {}
proc group_tap {name input_net points iterms} {
  global trunk_master taps tap_nets feed_groups
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  lassign [lindex $points end] end_x end_y
  set net [tree_path clock_feed_$name $input_net [concat $points [list [list $end_x $y] [list $x $y]]]]
  set tap_net [tree_buffer clock_tap_$name $trunk_master $x $y $net]
  dict set feed_groups [$net getName] $name
  set gated 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $iterm connect $net
      dict set taps [$inst getName] [list $inst CLK $name]
      incr gated
    } else {
      $iterm connect $tap_net
    }
  }
  dict set taps $name [list [[ord::get_db_block] findInst clock_tap_$name] A $name]
  lappend tap_nets [$tap_net getName]
  puts [format "clock tree: group %s, %d sinks and %d clock gates, tap at %.1f %.1f" $name \
    [expr {[llength $iterms] - $gated}] $gated $x $y]
}
set west_feed [list [list $corner_x $south_y]]
set east_feed [list [list $centre_x $south_y] [list [expr {$die_width - $east_channel / 2}] $south_y]]
set north_feed $west_feed
dict for {name iterms} $groups {
  if {![llength $iterms]} continue
  switch $name {
    west {group_tap west $first $west_feed $iterms}
    east {group_tap east [dict get $spine_nets 0] $east_feed $iterms}
    north {group_tap north $first $north_feed $iterms}
    rest {group_tap rest $first $west_feed $iterms}
  }
}

# divider and bypass: early, straight from the first trunk buffer
# The divider is no sink of the core tree. Its early edge keeps the control
# clock inside its insertion limit, and the bypass matches it in shift.
[$divider findITerm CLK] connect $first
$bypass connect $first

# control clock: one tap for its registers, fed up the west channel
set ctrl_sinks {}
foreach iterm [$ctrl_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ctrl_sinks $iterm
  }
}
foreach iterm $ctrl_sinks {
  $iterm disconnect
}
lassign [centre [$mux findITerm Y]] mux_x mux_y
group_tap control $ctrl_net [list [list $mux_x $mux_y] [list $corner_x $mux_y]] $ctrl_sinks

# clock gates' outputs get trees of their own
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend gated_nets [$gated getName]
  }
}

# leaf trees below the taps and the gates
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets] -root_buf $trunk_buffer -buf_list $leaf_buffers \
  -sink_clustering_enable -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter
estimate_parasitics -placement

# The tree builder clones a clock gate whose registers lie apart, and its
# clone's output is left without a tree, which the next stage builds.
set_propagated_clock [all_clocks]
finish_stage 8_clock_tree
