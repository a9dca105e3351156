# Clock balance of the routed top on extracted wires, ahead of the hold
# stages: padding buffers come out of the chains ahead of the core taps and
# clock gates whose registers the extracted tree clocks later than the
# target.
# The clock balance stage (clock_balance.tcl) pads every core group up to
# the partitions' latest register arrival on placement estimates. On the
# route of 1b1ac3f's flow, extracted at SS, the core taps' mean arrivals
# spread from 557.9 to 655.5 ps while the partitions' registers came at
# 558.8 to 581.5 ps, and the late taps (the north channel's, east_0,
# east_1, west_2) set the hold misses at FF between register groups
# (a top scan chain from row2_4 into north_3 missed by 56.1 ps). On the
# build of b604840 the clock gates with padding of their own came as late
# (up to 660.8 ps, the count snapshot's gate), and setup at SS from them
# into axi_rdata, on the control clock, missed by up to 103.7 ps. Each late
# group loses the padding buffers nearest to it, one for each step of a
# buffer's delay by which its mean exceeds the target. Nothing is added, so
# no cell moves; the nets of the removed buffers lose their wires for the
# ECO route stage. The procedures registers_below and arrival are those of
# clock_balance.tcl.
source flow/top/common.tcl
source flow/top/eco_common.tcl
set eco_stage 13_eco_clock
load_stage_corner 13_detail_route SS
read_routed_parasitics 13_detail_route
read_constraints func

set block [ord::get_db_block]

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
    error "clock balance: no pin $name"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# each core group, a tap or a clock gate with padding of its own (the
# clock balance stage's groups): its registers' mean arrival and its
# padding chain, the buffer nearest to the group first. The control
# clock's groups, padded to their own target, are left alone: their chains
# start on a feed of the control clock.
proc core_taps {} {
  global block
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_(\w+)$} [$inst getName] -> name]} {
      if {[string match control* $name]} continue
      set input A
      set output Y
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set name [$inst getName]
      set input CLK
      set output GCLK
    } else {
      continue
    }
    set times [lmap pin [registers_below [[$inst findITerm $output] getNet]] {arrival $pin}]
    if {![llength $times]} continue
    set chain {}
    set net [[$inst findITerm $input] getNet]
    while {1} {
      set pad [driver_inst $net]
      if {$pad eq "" || ![string match clock_pad_* [$pad getName]]} break
      lappend chain $pad
      set net [[$pad findITerm A] getNet]
    }
    # a gate without padding of its own is part of a tap's group
    if {$input eq "CLK" && ![llength $chain]} continue
    set source [driver_inst $net]
    if {$source ne "" && [string match *control* [$source getName]]} continue
    dict set taps $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] $chain]
  }
  return $taps
}

proc report_taps {label taps target} {
  global reports eco_stage
  set stream [open $reports/$eco_stage.taps.txt a]
  puts $stream [format "%s: target %.1f ps" $label $target]
  dict for {name figure} $taps {
    lassign $figure mean count chain
    puts $stream [format "  %-24s %5d registers %7.1f ps %3d pads" $name $count $mean [llength $chain]]
  }
  close $stream
}

file delete $reports/$eco_stage.taps.txt
set taps [core_taps]
# the target: the partitions' latest register arrival (pin arrival and
# their own insertion delay), or the core target if that is later
set target $core_latency_target
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  set target [expr {max($target, [arrival "[$inst getName]/$clock_port"] + $partition_clock_latency)}]
}
report_taps before $taps $target

# one padding buffer's delay at SS, the mean over every chain
set delays {}
dict for {name figure} $taps {
  foreach pad [lindex $figure 2] {
    lappend delays [expr {[arrival "[$pad getName]/Y"] - [arrival "[$pad getName]/A"]}]
  }
}
if {![llength $delays]} {
  error "clock balance: no padding buffer ahead of any core tap"
}
set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
if {$step <= 1.0} {
  error "clock balance: a padding buffer adds no delay ($step ps)"
}

set removed 0
set unrouted {}
dict for {name figure} $taps {
  lassign $figure mean count chain
  set excess [expr {$mean - $target}]
  if {$excess < $latency_tolerance} continue
  set remove [expr {min([llength $chain], int(floor($excess / $step + 0.5)))}]
  foreach pad [lrange $chain 0 [expr {$remove - 1}]] {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    # the clock stages hold the tree's nets dont_touch
    set held [$input isDoNotTouch]
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $pad} continue
      $iterm disconnect
      $iterm connect $input
    }
    [$pad findITerm A] disconnect
    $input setDoNotTouch $held
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    dict set unrouted [$input getName] $input
    incr removed
  }
}
dict for {name net} $unrouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "clock balance: one pad %.1f ps at SS, target %.1f ps, %d pads removed" $step $target $removed]

# the changed nets on the detailed route's SPEF, which lacks the stretch
# from each removed buffer's place to the tap (the buffers stand 1 um apart
# in a line ending at the tap)
estimate_parasitics -placement
read_spef $out/13_detail_route.spef
report_taps after [core_taps] $target
puts [exec cat $reports/$eco_stage.taps.txt]
report_corner_slacks $eco_stage SS
finish_stage $eco_stage
