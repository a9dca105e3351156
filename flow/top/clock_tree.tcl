source flow/top/common.tcl
load_stage 7_detail_place
set ::clock_tree_built 1
read_constraints func

# Trunks, feeds and the upper levels of the trees route on M6 and M7, whose
# resistance is well below the platform's estimate for clock wires.
set_wire_rc -clock -layer $clock_wire_layer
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
    if {$length < 1.0} continue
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
set south_edge $die_height
set north_edge 0
set row_bottom {}
set row_top {}
foreach {name iterm} $partition_pins {
  regexp {u_part_c(\d)_p(\d)} $name -> row column
  lassign [centre $iterm] x y
  set channel [expr {$row == 0 ? $south_channel : $row_channel}]
  dict set row_y $row [expr {$y - $channel / 2}]
  set box [[$iterm getInst] getBBox]
  dict set row_bottom $row [expr {[$box yMin] / double($unit)}]
  dict set row_top $row [expr {[$box yMax] / double($unit)}]
  set south_edge [expr {min($south_edge, [$box yMin] / double($unit))}]
  set north_edge [expr {max($north_edge, [$box yMax] / double($unit))}]
  if {$column == 0} {
    set west_x [expr {max($west_x, [$box xMax] / double($unit))}]
  } else {
    set east_x [expr {min($east_x, [$box xMin] / double($unit))}]
  }
}
set centre_x [expr {($west_x + $east_x) / 2}]
set corner_x [expr {$west_channel / 2}]
set east_channel_x [expr {$die_width - $east_channel / 2}]
set north_channel_y [expr {$die_height - $north_channel / 2}]
set south_y [dict get $row_y 0]
set root [tree_buffer clock_trunk_root $trunk_master $corner_x $south_y $root_net]
set spine [tree_path clock_trunk_south $root [list [list $corner_x $south_y] [list $centre_x $south_y]]]

# The spine has repeaters every trunk_step um or less, not one a row, and
# each row's branch leaves the spine wire beside its channel. Its depth is
# the number of spine repeaters ahead of it.
set spine_top [dict get $row_y 3]
set steps [expr {max(1, int(ceil(($spine_top - $south_y) / $trunk_step)))}]
set segment_nets [list $spine]
set segment_starts [list $south_y]
for {set step 1} {$step <= $steps} {incr step} {
  set y [expr {$south_y + ($spine_top - $south_y) * $step / double($steps)}]
  set spine [tree_buffer clock_trunk_spine_$step $trunk_master $centre_x $y $spine]
  lappend segment_nets $spine
  lappend segment_starts $y
}
set spine_nets {}
set spine_depth {}
for {set row 0} {$row < 4} {incr row} {
  set depth 0
  foreach start $segment_starts {
    if {$start > [dict get $row_y $row] + 0.01} break
    incr depth
  }
  dict set spine_nets $row [lindex $segment_nets [expr {$depth - 1}]]
  dict set spine_depth $row [expr {$depth - 1}]
}

# Everything else at the corner hangs on a buffer of its own, fed from the
# port beside the root, so that the root drives the trunk alone. Any other
# load on the root's net slowed the edge at the end of its first segment by
# about 40 ps in the placement estimate.
set first [tree_buffer clock_corner $trunk_master $corner_x $south_y $root_net]

# row branches to each partition's clock pin
# Lower rows leave the spine earlier, so each row is padded by the spine
# repeaters that it skips, and the measured arrivals are matched in the next
# stage. The branch's last repeater stands at the pin and drives it.
set partition_feeds {}
foreach {name iterm} $partition_pins {
  regexp {u_part_c(\d)_p(\d)} $name -> row column
  lassign [centre $iterm] pin_x pin_y
  set y [dict get $row_y $row]
  set side [expr {$column == 0 ? -1 : 1}]
  set net [dict get $spine_nets $row]
  for {set pad 0} {$pad < $steps - [dict get $spine_depth $row]} {incr pad} {
    set net [tree_buffer clock_row_${row}_${column}_pad_$pad $trunk_master [expr {$centre_x + $side * 2.0}] $y $net]
  }
  set net [tree_path clock_row_${row}_$column $net [list [list $centre_x $y] [list [expr {$pin_x - $side * 1.0}] $y]]]
  $iterm connect $net
  dict set partition_feeds $name $net
}

# register groups of the top, one for each channel
# Each group is one tap at its registers' centroid, kept inside the
# channel, and the tree builder makes the tree below it. So the rx and fh
# port registers each hang on one balanced tap. The row channels and the
# middle channel are fed from the spine, the rest from the root.
set partition_west $die_width
set partition_east 0
foreach {name iterm} $partition_pins {
  set box [[$iterm getInst] getBBox]
  set partition_west [expr {min($partition_west, [$box xMin] / double($unit))}]
  set partition_east [expr {max($partition_east, [$box xMax] / double($unit))}]
}
proc region_of {x y} {
  global partition_west partition_east west_x east_x south_edge north_edge row_bottom row_top
  if {$x < $partition_west} {
    return west
  } elseif {$x > $partition_east} {
    return east
  } elseif {$y > $north_edge} {
    return north
  } elseif {$y < $south_edge} {
    return south
  } elseif {$x > $west_x && $x < $east_x} {
    return middle
  }
  for {set row 0} {$row < 3} {incr row} {
    if {$y >= [dict get $row_top $row] && $y <= [dict get $row_bottom [expr {$row + 1}]]} {
      return row$row
    }
  }
  error "clock tree: a clock sink at $x $y lies inside a partition"
}

# A channel's registers are cut into lengths of group_span um along it,
# each with a tap of its own, since one tree along a whole channel spread
# its arrivals by over 100 ps.
proc group_of {x y} {
  global group_span
  set region [region_of $x $y]
  set along [expr {$region in {west east middle} ? $y : $x}]
  return ${region}_[expr {int($along / $group_span)}]
}

# A clock gate whose registers lie in several channels is copied once for
# each further channel, so that every gate and its tree stay in one
# channel. The copies share the gate's enable and test enable.
proc copy_gate {gate region} {
  global block
  set name "[$gate getName]_$region"
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  return $copy
}

proc mean_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# sinks by channel length, with clock gates split to match
proc channel_groups {sinks} {
  global unit copies
  set groups {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict lappend groups [group_of {*}[centre $iterm]] $iterm
      continue
    }
    set by_region {}
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      foreach sink [$gated getITerms] {
        if {[$sink isInputSignal] && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
          dict lappend by_region [group_of {*}[centre $sink]] $sink
        }
      }
    }
    if {![dict size $by_region]} {
      dict lappend groups [group_of {*}[centre $iterm]] $iterm
      continue
    }
    set own ""
    dict for {region registers} $by_region {
      if {$own eq "" || [llength $registers] > [llength [dict get $by_region $own]]} {
        set own $region
      }
    }
    dict for {region registers} $by_region {
      set gate $inst
      if {$region ne $own} {
        set gate [copy_gate $inst $region]
        foreach register $registers {
          $register disconnect
          $register connect [[$gate findITerm GCLK] getNet]
        }
        incr copies
      }
      lassign [mean_centre $registers] x y
      $gate setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
      $gate setPlacementStatus PLACED
      dict lappend groups $region [$gate findITerm CLK]
    }
  }
  return $groups
}

# a feed from the southwest corner along the channels to a group's centroid
proc corner_path {region x y start} {
  global corner_x south_y north_channel_y east_channel_x centre_x row_y
  switch -glob $region {
    west {return [list $start [list $corner_x $south_y] [list $corner_x $y]]}
    south {return [list $start [list $x $south_y]]}
    north {return [list $start [list $corner_x $south_y] [list $corner_x $north_channel_y] [list $x $north_channel_y]]}
    east {return [list $start [list $east_channel_x $south_y] [list $east_channel_x $y]]}
    middle {return [list $start [list $centre_x $south_y] [list $centre_x $y]]}
    row* {
      set channel_y [dict get $row_y [expr {[string range $region 3 end] + 1}]]
      return [list $start [list $centre_x $south_y] [list $centre_x $channel_y] [list $x $channel_y]]
    }
  }
}

set copies 0
set groups [channel_groups $sinks]

# each group's feed and tap
# A feed leaves its trunk through a buffer of its own, so that its wire
# does not load the trunk.
set taps {}
set tap_nets {}
set feed_groups {}
proc group_tap {name input_net points iterms} {
  global trunk_master taps tap_nets feed_groups
  lassign [lindex $points 0] x0 y0
  set net [tree_buffer clock_branch_$name $trunk_master $x0 $y0 $input_net]
  lassign [lindex $points end] x y
  set net [tree_path clock_feed_$name $net $points]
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
set root_point [list $corner_x $south_y]
dict for {name iterms} $groups {
  lassign [mean_centre $iterms] x y
  set region [regsub {_\d+$} $name ""]
  switch -glob $region {
    west - south - north {group_tap $name $first [corner_path $region $x $y $root_point] $iterms}
    east {
      group_tap $name [dict get $spine_nets 0] [list [list $centre_x $south_y] [list $east_channel_x $south_y] \
        [list $east_channel_x $y]] $iterms
    }
    middle {
      set row 0
      while {$row < 3 && [dict get $row_y [expr {$row + 1}]] <= $y} {
        incr row
      }
      group_tap $name [dict get $spine_nets $row] [list [list $centre_x [dict get $row_y $row]] [list $centre_x $y]] \
        $iterms
    }
    row* {
      set row [expr {[string range $region 3 end] + 1}]
      set channel_y [dict get $row_y $row]
      group_tap $name [dict get $spine_nets $row] [list [list $centre_x $channel_y] [list $x $channel_y]] $iterms
    }
  }
}

# divider and bypass: early, straight from the corner buffer
# The divider is no sink of the core tree. Its early edge keeps the control
# clock inside its insertion limit, and the bypass matches it in shift.
[$divider findITerm CLK] connect $first
$bypass connect $first

# control clock: one tap for each channel, fed from the mux at the corner
set ctrl_sinks {}
foreach iterm [$ctrl_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ctrl_sinks $iterm
  }
}
foreach iterm $ctrl_sinks {
  $iterm disconnect
}
# The clock mux is a small AND-OR cell behind its wrapper, too weak to drive
# the feeds' first buffers quickly, so it takes the next drive strength.
$mux swapMaster [[ord::get_db] findMaster $ctrl_mux_cell]
lassign [centre [$mux findITerm Y]] mux_x mux_y

# The divider's QN starts the control clock. As an SDFHx1 of the low
# threshold voltage it took 91 ps into 5.4 fF at the global route, and
# 144 ps at 176 ps of slew on the placement estimate.
$divider swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_SL]

# One buffer at the mux drives the feeds. The mux alone drove five feed
# buffers in 81 ps at 99 ps of slew. A row channel's control registers west
# of the centre line are fed up the west channel, the plan's control spine:
# fed up the middle channel like the core's row groups, the feed to
# control_row2_0 at x = 78 um ran 765 um through seven buffers.
set ctrl_root [tree_buffer clock_control_root $trunk_master $mux_x $mux_y $ctrl_net]
dict for {name iterms} [channel_groups $ctrl_sinks] {
  lassign [mean_centre $iterms] x y
  set region [regsub {_\d+$} $name ""]
  if {[string match row* $region] && $x < $centre_x} {
    set channel_y [dict get $row_y [expr {[string range $region 3 end] + 1}]]
    set points [corner_path west $x $channel_y [list $mux_x $mux_y]]
    lappend points [list $x $channel_y]
  } else {
    set points [corner_path $region $x $y [list $mux_x $mux_y]]
  }
  group_tap control_$name $ctrl_root $points $iterms
}
puts "clock tree: $copies clock gate copies for gates that span channels"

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
