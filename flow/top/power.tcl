source flow/top/common.tcl
load_stage 2_floorplan

# Removes the M2-to-M7 stacks of the channel rails, except those on every
# keep-th M7 strap of the rail's net. A stack is the set of vias whose
# centre lies on one crossing of a rail and a strap, the VIA23 on the rail
# included, with pdngen's minimum-area pads on M3, M5 and M6 (eight shapes
# in all); the M6-to-M7 vias on the partitions' pins are not stacks, and the
# M1-to-M2 arrays along the rails stay.
# An end guard also keeps the stack nearest each end of a rail wherever the
# rail runs on further than reach_um beyond the outermost kept stack: the
# thinned grid of the fifth pass dropped 2.27% (VDD) and 2.51% (VSS) in
# OpenROAD's analysis at the bump sites, worst at the rails' free ends, and
# an experiment with a 5.4 um reach (two M7 strap pitches) read 1.34% and
# 1.62% (flow/top/ir.tcl at 11_scan_hold).
proc thin_rail_stacks {keep reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set stack_vias {VIA23 VIA34 VIA45 via5_6 via6_7}
  set removed 0
  set kept 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set strap_x {}
    set rails {}
    array unset stack
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set name [[$box getTechVia] getName]
          } else {
            set name [$via getName]
          }
          set prefix [lindex [split $name _] 0]
          if {$prefix eq "via6" && [$box getDY] > [$box getDX] / 2} continue
          if {$prefix eq "via5" || $prefix eq "via6"} {
            set prefix [join [lrange [split $name _] 0 1] _]
          }
          if {$prefix ni $stack_vias} continue
          lappend stack($cx,$cy) $box
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {[$box getWireShapeType] eq "DRCFILL" && $layer in {M3 M4 M5 M6}} {
          lappend stack($cx,$cy) $box
        } elseif {$layer eq "M7"} {
          lappend strap_x $cx
        } elseif {$layer eq "M2"} {
          lappend rails [list $cy [$box xMin] [$box xMax]]
        }
      }
    }
    set strap_x [lsort -integer -unique $strap_x]
    set column_index [dict create]
    set index 0
    foreach x $strap_x {
      dict set column_index $x $index
      incr index
    }
    foreach rail $rails {
      lassign $rail y low high
      set crossings {}
      foreach x $strap_x {
        if {$x > $low && $x < $high && [info exists stack($x,$y)]} {
          lappend crossings $x
        }
      }
      if {![llength $crossings]} continue
      set keep_x {}
      foreach x $crossings {
        if {[dict get $column_index $x] % $keep == 0} {
          lappend keep_x $x
        }
      }
      if {![llength $keep_x]} {
        set keep_x [list [lindex $crossings [expr {[llength $crossings] / 2}]]]
      }
      set keep_x [lsort -integer $keep_x]
      if {[lindex $keep_x 0] - $low > $reach} {
        lappend keep_x [lindex $crossings 0]
      }
      if {$high - [lindex $keep_x end] > $reach} {
        lappend keep_x [lindex $crossings end]
      }
      foreach x $crossings {
        if {$x in $keep_x} {
          incr kept
          continue
        }
        foreach box $stack($x,$y) {
          odb::dbSBox_destroy $box
        }
        unset stack($x,$y)
        incr removed
      }
    }
    foreach key [array names stack] {
      if {[llength $stack($key)] != 8} {
        error "thin_rail_stacks: the $net_name stack at $key has [llength $stack($key)] shapes, not 8"
      }
    }
  }
  if {!$kept || !$removed} {
    error "thin_rail_stacks: kept $kept and removed $removed stacks"
  }
  puts "rail stacks: kept $kept, removed $removed"
}

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# channels: M1 and M2 rails, M7 straps, M8 and M9 mesh
# Offsets count from the core's corner to a strap's centre line, so the
# first VDD strap on M9 is centred on the first VDD bump column.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($unit)}]
set core_y [expr {[$core yMin] / double($unit)}]
set half_pitch [expr {$bump_pitch / 2}]
set m9_offset [expr {$bump_offset - $core_x}]
set m8_offset [expr {$m8_first - $core_y}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width_m7 -spacing [expr {$strap_pitch_m7 / 2 - $strap_width_m7}] \
  -pitch $strap_pitch_m7 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# The default V8 arrays break the deck's spacing, and the gds wire check with it.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 pins join the M7 straps above them
# pdngen puts V6 cuts 34 nm apart, and the deck wants 45 nm.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers [list $partition_pin_layer M7] -cut_pitch 0.078

pdngen

# Thin the channels' M2-to-M7 stacks. pdngen joins each rail to every M7
# strap of its net that crosses it, one stack every 2.7 um along each rail.
# Each stack's pads on M3 to M6 are 0.25 to 0.28 um wide, so the stacks fenced
# off the M3 and M5 tracks under every strap in the channels and broke the
# M4 and M6 tracks along every rail, and the detailed route of the fourth
# pass left 20,014 violations after its first round, most of them spacing,
# end-of-line and cut spacing on M2 to M6 (13_detail_route.log). The drop on
# the full set was 0.61% against 2.0%. Each rail now keeps the stacks on
# every stack_keep-th strap of its net, the strap columns being counted
# across the die so that the kept stacks line up and the columns between
# them are free, and a rail that would keep none keeps its middle stack.
# Rails that run on past their outermost kept stack keep the end guard.
set stack_keep 4
thin_rail_stacks $stack_keep 5.4

# checks
check_power_grid -net VDD
check_power_grid -net VSS

# bump sites on M9
# Each rail has a 16 um pad every bump_pitch in both directions, VDD from
# bump_offset and VSS half a pitch later, so the two rails' pads are
# staggered. A pad feeds each M9 strap of its rail that lies wholly under
# it, at bump_points points spread along the strap. The list is written for
# flow/top/bump_sites.py, which holds the sign-off configuration's
# power.sources to it.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($unit)}]
set die_height [expr {[$die yMax] / double($unit)}]
set pad_half [expr {$bump_pad / 2}]
set point_step [expr {$bump_pad / $bump_points}]
set sites_file $reports/bump_sites.tsv
set stream [open $sites_file w]
puts $stream "net\tlayer\tx_um\ty_um"
foreach net_name {VDD VSS} start [list $bump_offset [expr {$bump_offset + $half_pitch}]] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {[$box yMin] / double($unit)}] \
        [expr {[$box yMax] / double($unit)}] [expr {[$box getDX] / double($unit)}]]
    }
  }
  set pads 0
  for {set x $start} {$x + $pad_half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start} {$y + $pad_half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x low high width
        if {abs($strap_x - $x) + $width / 2 > $pad_half || $low > $y - $pad_half || $high < $y + $pad_half} continue
        for {set point 0} {$point < $bump_points} {incr point} {
          puts $stream [format "%s\tM9\t%.3f\t%.3f" $net_name $strap_x [expr {$y - $pad_half + ($point + 0.5) * $point_step}]]
        }
        incr fed
      }
      if {!$fed} {
        close $stream
        error "the $net_name pad at $x $y lies over no M9 strap of its rail"
      }
      incr pads
    }
  }
  puts "bump sites: $pads pads on $net_name"
}
close $stream

finish_stage 3_power
