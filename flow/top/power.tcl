source flow/top/common.tcl
load_stage 2_floorplan

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# channels: M1 and M2 rails; M7 straps across the die; M8 and M9 mesh
# Each rail's M9 straps lie one bump pitch apart and the two rails half a
# pitch apart, so that a bump site falls on a strap every 50 um.
set half_pitch [expr {$bump_pitch / 2}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width_m7 -spacing [expr {$strap_pitch_m7 / 2 - $strap_width_m7}] \
  -pitch $strap_pitch_m7 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$half_pitch / 2 - $mesh_width}] \
  -pitch $half_pitch -offset [expr {$half_pitch / 2 - $mesh_width / 2}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$half_pitch - $mesh_width}] \
  -pitch $bump_pitch -offset [expr {$half_pitch - $mesh_width / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays break the spacing rules of V8.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their pins join the M7 straps above them
# The default via arrays break the spacing rules of V6.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers [list $partition_pin_layer M7] -cut_pitch 0.078

pdngen

# checks
check_power_grid -net VDD
check_power_grid -net VSS

# bump sites on M9
# Each rail takes a site every 50 um along each of its M9 straps, starting a
# quarter pitch in for VDD and three quarters for VSS, so the two rails'
# sites are staggered. The file is read by the sign-off configuration as
# power.sources.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sources {}
foreach net_name {VDD VSS} start [list [expr {$bump_pitch / 4}] [expr {3 * $bump_pitch / 4}]] {
  set sites {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      for {set y $start} {$y * $unit < [$box yMax]} {set y [expr {$y + $bump_pitch}]} {
        if {$y * $unit > [$box yMin]} {
          lappend sites [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $sites]} {
    error "no M9 strap of $net_name for a bump site"
  }
  puts "bump sites: [llength $sites] on $net_name"
  dict set sources $net_name $sites
}
set stream [open $out/power_sources.toml w]
puts $stream "# Bump sites on M9, written by flow/top/power.tcl"
puts $stream "\[power\]"
dict for {net_name sites} $sources {
  puts $stream "sources.$net_name = \["
  puts $stream "  [join $sites ",\n  "],"
  puts $stream "\]"
}
close $stream

finish_stage 3_power
