source flow/common.tcl
source flow/fill.tcl
source flow/corners.tcl
load_stage_corners 11_detail_route
unset_case_analysis [get_ports scan_en]

# parasitics of the routed wires, one rule set for both corners
proc read_routed_parasitics {name} {
  global kit out
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$name.spef
  }
}
read_routed_parasitics 12_eco.before
report_slacks 12_eco.before

# cells as they stand, to find what the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# A register that drives a failing output from far inside goes next to the
# pin with its port buffers, as the relay's ready, whose flop the placer left
# 140 um from its pin against a 700 ps outside delay.
proc output_chain {port} {
  set cells {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {[$driver findITerm CLK] ne "NULL"} {
      return $cells
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  if {[get_property $port slack_max] >= 0} continue
  set cells [output_chain $name]
  if {$cells eq ""} continue
  set box [[$block findBTerm $name] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $micron), [$core xMax] - 4 * $micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $micron), [$core yMax] - 2 * $micron)}]
  lassign [[lindex $cells end] getLocation] rx ry
  if {abs($rx - $x) + abs($ry - $y) <= 30 * $micron} continue
  foreach inst $cells {
    $inst setLocation $x $y
  }
  puts "eco: [[lindex $cells end] getName] and [expr {[llength $cells] - 1}] buffers moved to $name"
}

# slew and capacitance first, then hold with the delay cells as at
# placement, then setup
# The routed clock and data nets of the first route broke the 320 ps slew
# limit on 260 pins, where wires ran longer than the placement estimate.
remove_fillers
global_route -start_incremental
repair_design -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
repair_timing -setup -setup_margin 0 -verbose
detailed_placement
check_placement -verbose

# wires of every net whose pins were added, resized or moved go
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# decap and fillers back in the gaps, then route what changed
# each threshold voltage has its own implant, so each gets its own fill
filler_placement [vt_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}]
global_connect
global_route -end_incremental
set_thread_count 8
# bounded, so that a few stubborn spots cannot hold the stage for an hour;
# what is left shows in sign-off's routing and drc checks
detailed_route -output_drc $reports/12_eco.drc.rpt -droute_end_iter 10 -verbose 1
set_thread_count 4

read_routed_parasitics 12_eco
report_slacks 12_eco
set_case_analysis 0 [get_ports scan_en]
finish_stage 12_eco
