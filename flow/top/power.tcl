source flow/top/common.tcl
load_stage 2_floorplan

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
