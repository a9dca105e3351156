source flow/top/common.tcl
load_stage 8_clock_tree
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set pad_master [[ord::get_db] findMaster $pad_buffer]
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}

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

# trees for the gates that the tree builder cloned
set clone_nets {}
foreach gate $clock_gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered && [$net getITermCount] > 2} {
    lappend clone_nets [$net getName]
  }
}
if {[llength $clone_nets]} {
  clock_tree_synthesis -clk_nets $clone_nets -root_buf $trunk_buffer -buf_list $leaf_buffers \
    -sink_clustering_enable -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter \
    -dont_use_dummy_load
  estimate_parasitics -placement
}
puts "clock tree: [llength $clone_nets] cloned gates get trees"

# groups: each tap, each clock gate on a tap's feed, and each partition
# A gate takes the clock ahead of its group's tap, from the same feed.
set taps {}
set feed_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_tap_(\w+)$} [$inst getName] -> name]} {
    dict set taps $name [list $inst A $name]
    dict set feed_groups [[[$inst findITerm A] getNet] getName] $name
  }
}
foreach gate $clock_gates {
  set net [[$gate findITerm CLK] getNet]
  if {$net ne "NULL" && [dict exists $feed_groups [$net getName]]} {
    dict set taps [$gate getName] [list $gate CLK [dict get $feed_groups [$net getName]]]
  }
}
# A clone stands where its registers are, often far from the feed that the
# tree builder hung it on, so it gets repeaters of its own from that feed.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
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
foreach gate $clock_gates {
  if {![string match clone_* [$gate getName]]} continue
  set clock [$gate findITerm CLK]
  set feed [$clock getNet]
  if {$feed eq "NULL" || ![dict exists $feed_groups [$feed getName]]} continue
  set source ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  lassign [$source getLocation] x0 y0
  lassign [$gate getLocation] x1 y1
  $clock disconnect
  set net [tree_path clock_feed_[$gate getName] $feed [list [list [expr {$x0 / double($unit)}] [expr {$y0 / double($unit)}]] \
    [list [expr {$x1 / double($unit)}] [expr {$y0 / double($unit)}]] [list [expr {$x1 / double($unit)}] [expr {$y1 / double($unit)}]]]]
  $clock connect $net
}
estimate_parasitics -placement

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    dict set partition_pins [$inst getName] [$inst findITerm $clock_port]
  }
}

# the control clock's mux, whose bypass input is padded below
set mux [$block findInst [get_full_name [get_cells -of_objects [get_pins $ctrl_clock_pin]]]]
set bypass [$mux findITerm B1]

# registers below a clock net, through tree buffers and clock gates
proc registers_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found "[$inst getName]/CLK"
    } elseif {[string match ICG* $master]} {
      lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[registers_below [$output getNet]]
      }
    }
  }
  return $found
}

# clock arrival in ps, midway between early and late
proc arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock tree: no pin $name"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

# mean, least and largest arrival of each group, the partitions with their
# own insertion delay added
proc measure {} {
  global taps partition_pins partition_clock_latency
  set figures {}
  dict for {name tap} $taps {
    set inst [lindex $tap 0]
    set output [expr {[lindex $tap 1] eq "CLK" ? "GCLK" : "Y"}]
    set times [lmap pin [registers_below [[$inst findITerm $output] getNet]] {arrival $pin}]
    # A length of channel whose sinks are only clock gates without registers
    # of their own has nothing to balance.
    if {![llength $times]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set figures $name [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  dict for {name iterm} $partition_pins {
    set time [expr {[arrival "$name/[[$iterm getMTerm] getName]"] + $partition_clock_latency}]
    dict set figures $name [list $time $time $time 1]
  }
  return $figures
}

# padding ahead of a tap or a partition's last buffer
# The router keeps every clock net that reaches no register to M6 and M7.
# Stacked at their tap, up to 20 padding buffers put their short nets into
# one gcell of 9 M7 tracks and overflowed M6 and M7 (250 on M7 in 135
# gcells), so a chain runs in a line along its channel, one buffer every
# pad_spacing um.
set pad_spacing 1.0
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_boxes [$inst getBBox]
  }
}
proc in_partition {x y} {
  global partition_boxes
  foreach box $partition_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# step of a chain from its tap: along a channel between partitions' sides
# north-south, otherwise east-west, towards the die's centre
proc pad_step {x y} {
  global block unit pad_spacing
  set die [$block getDieArea]
  set side [expr {round(6.0 * $unit)}]
  set step [expr {round($pad_spacing * $unit)}]
  if {[in_partition [expr {$x + $side}] $y] || [in_partition [expr {$x - $side}] $y]} {
    return [list 0 [expr {$y < ([$die yMax] / 2) ? $step : -$step}]]
  }
  return [list [expr {$x < ([$die xMax] / 2) ? $step : -$step}] 0]
}

set pads 0
set chain_length {}
proc pad {inst count {pin A}} {
  global pad_master pads unit chain_length
  set input [$inst findITerm $pin]
  set net [$input getNet]
  $input disconnect
  lassign [$inst getLocation] x y
  lassign [pad_step $x $y] dx dy
  set key [$inst getName]
  set first [expr {[dict exists $chain_length $key] ? [dict get $chain_length $key] : 0}]
  dict set chain_length $key [expr {$first + $count}]
  # each round's buffers go ahead of the last round's, further out
  for {set index [expr {$first + $count}]} {$index > $first} {incr index -1} {
    set net [tree_buffer clock_pad_$pads $pad_master [expr {($x + $index * $dx) / double($unit)}] \
      [expr {($y + $index * $dy) / double($unit)}] $net]
    incr pads
  }
  $input connect $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock tree: net [$net getName] has no driver"
}

# the group that a tap, a clock gate or a partition belongs to
proc clock_of {name} {
  global taps
  if {[dict exists $taps $name]} {
    return [lindex [dict get $taps $name] 2]
  }
  return $name
}

# Every core group is padded up to the partitions' latest register arrival,
# their pin arrival plus their own insertion delay, or to the core target if
# that is later, and the control groups to their own target. A top group
# that comes later than the partitions is left as it is and reported. The
# first round finds the padding buffer's delay.
proc is_control {name} {
  return [string match control* [clock_of $name]]
}
# Chains in a line took five rounds to settle.
set step_ps 0
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set figures [measure]
  if {$round == 1} {
    dict for {name figure} $figures {
      puts [format "clock tree: %s natural %.1f ps (%.1f to %.1f)" $name {*}[lrange $figure 0 2]]
    }
  }
  # The target is set once from the natural arrivals, since a padded
  # partition can overshoot by half a padding step and would raise it.
  if {$round == 1} {
    set core_target $core_latency_target
    dict for {name iterm} $partition_pins {
      set core_target [expr {max($core_target, [lindex [dict get $figures $name] 0])}]
    }
  }
  set changed 0
  dict for {name figure} $figures {
    set target [expr {[is_control $name] ? $ctrl_latency_target : $core_target}]
    set deficit [expr {$target - [lindex $figure 0]}]
    if {$deficit < $latency_tolerance} continue
    set count [expr {$step_ps > 0 ? max(1, round($deficit / $step_ps)) : 1}]
    if {[dict exists $taps $name]} {
      lassign [dict get $taps $name] inst pin
    } else {
      set inst [driver_of [[dict get $partition_pins $name] getNet]]
      set pin A
    }
    if {$step_ps == 0} {
      set probe $name
      set probe_before [lindex $figure 0]
    }
    pad $inst $count $pin
    incr changed
  }
  puts [format "clock tree: round %d, core target %.1f ps, %d groups padded" $round $core_target $changed]
  if {!$changed} break
  if {$step_ps == 0} {
    estimate_parasitics -placement
    set step_ps [expr {[lindex [dict get [measure] $probe] 0] - $probe_before}]
    puts [format "clock tree: one %s adds %.1f ps" [$pad_master getName] $step_ps]
    if {$step_ps <= 1.0} {
      error "clock tree: the padding buffer adds no delay"
    }
  }
}

# In shift the bypass input carries the clock of the control registers, so
# it is padded to the divider's output and the chains see the same tree as
# in function.
set bypass_pads 0
set divided [expr {[arrival "[$mux getName]/A1"] - [arrival "[$mux getName]/B1"]}]
if {$step_ps > 0 && $divided > $step_ps / 2} {
  set bypass_pads [expr {round($divided / $step_ps)}]
  set net [$bypass getNet]
  $bypass disconnect
  lassign [$mux getLocation] x y
  for {set index 0} {$index < $bypass_pads} {incr index} {
    set net [tree_buffer clock_pad_$pads $pad_master [expr {$x / double($unit)}] [expr {$y / double($unit)}] $net]
    incr pads
  }
  $bypass connect $net
}
puts [format "clock tree: bypass padded by %d buffers for %.1f ps" $bypass_pads $divided]

# legal rows again around the new buffers
detailed_placement
check_placement -verbose

# The trees stand locked from here. Legalization after timing and hold
# repair otherwise spreads the padding chains of small buffers in crowded
# channels, and their wires then add delay: one chain to the configuration
# registers grew from 500 to 760 ps between the balance and 10_timing.
set locked 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
}
puts "clock tree: $locked tree cells locked"
estimate_parasitics -placement

# latency of each group and partition, and the skew across them
set figures [measure]
set file $reports/9_clock_balance.latency.txt
set stream [open $file w]
puts $stream [format "%-16s %8s %8s %8s %6s" group mean_ps min_ps max_ps sinks]
set core_min 1e9
set core_max -1e9
dict for {name figure} $figures {
  lassign $figure mean low high count
  puts $stream [format "%-16s %8.1f %8.1f %8.1f %6d" $name $mean $low $high $count]
  if {![is_control $name]} {
    set core_min [expr {min($core_min, $low)}]
    set core_max [expr {max($core_max, $high)}]
  }
}
puts $stream [format "core_insertion_max_ps %.1f" $core_max]
puts $stream [format "core_skew_ps %.1f" [expr {$core_max - $core_min}]]
set control_max 0
dict for {name figure} $figures {
  if {[is_control $name]} {
    set control_max [expr {max($control_max, [lindex $figure 2])}]
  }
}
puts $stream [format "control_insertion_max_ps %.1f" $control_max]
set late {}
dict for {name figure} $figures {
  set target [expr {[is_control $name] ? $ctrl_latency_target : $core_target}]
  if {[lindex $figure 0] > $target + $latency_tolerance} {
    lappend late $name
  }
}
puts $stream "groups_later_than_target [llength $late] [lrange $late 0 19]"
puts $stream [format "partition_internal_latency_ps %.1f" $partition_clock_latency]
puts $stream "padding_buffers $pads"
close $stream
puts [exec cat $file]
report_clock_skew > $reports/9_clock_balance.skew.txt
finish_stage 9_clock_balance
