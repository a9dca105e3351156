source flow/top/common.tcl
load_stage 2_floorplan

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# channels: M1 and M2 rails, M7 straps, M8 and M9 mesh
# Offsets count from the core's corner to a strap's centre line, so each M9
# strap is centred on its rail's bump column.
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
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$half_pitch - $m9_width}] \
  -pitch $bump_pitch -offset $m9_offset -starts_with POWER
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
# Each rail has a bump every bump_pitch along each of its M9 straps, VDD from
# bump_offset and VSS half a pitch later in both directions, so the two
# rails' bumps are staggered. The list is written for flow/top/bump_sites.py,
# which holds the sign-off configuration's power.sources to it.
set sites_file $reports/bump_sites.tsv
set stream [open $sites_file w]
puts $stream "net\tlayer\tx_um\ty_um"
foreach net_name {VDD VSS} start [list $bump_offset [expr {$bump_offset + $half_pitch}]] {
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      for {set y $start} {($y + $m9_width / 2) * $unit <= [$box yMax]} {set y [expr {$y + $bump_pitch}]} {
        if {($y - $m9_width / 2) * $unit >= [$box yMin]} {
          puts $stream [format "%s\tM9\t%.3f\t%.3f" $net_name $x $y]
          incr count
        }
      }
    }
  }
  if {!$count} {
    close $stream
    error "no M9 strap of $net_name carries a bump site"
  }
  puts "bump sites: $count on $net_name"
}
close $stream

finish_stage 3_power
