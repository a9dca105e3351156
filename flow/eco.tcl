# The last misses of the routed partition, mended on its own extracted wires
# in two steps, each a stage of its own that sets eco_step, eco_source and
# eco_stage and sources this script:
# - clock (flow/eco_clock.tcl, 12_eco_clock): clock leaves over the slew
#   limit go up a size or are cut in two;
# - repair (flow/eco_repair.tcl, 12_eco): signal slew, the shift mode's
#   input hold and the setup endpoints that the global route's repair left,
#   on the extracted wires of the tree as the clock step left it.
# On the ECO's first runs both steps shared one route, and the clock changes
# moved the SRAMs' clock arrival by up to 48 ps at FF after the hold repair
# had balanced them (hold -37.2 ps). The clock step routes again only the
# nets whose pins changed or whose cells moved or took another footprint; the
# repair step routes the whole block again.
source flow/common.tcl
source flow/fill.tcl
source flow/corners.tcl
source flow/clock_slew.tcl
source flow/route_layers.tcl

# slow and fast corners for the repair, and the typical one for sign-off's
# clock slew limit, which holds at TT
read_db $out/$eco_source.odb
read_timing_corners {slow SS typ TT fast FF}
setup_tools
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# parasitics of the routed wires, one rule set for every corner
# The extraction rewrites the routed wires that it reads: a database written
# after it fails the router's own rule check (65,657 markers in a 20 um strip
# of the third pass's route, against 49 before), and a detailed route that
# starts from such wires diverges. So the repair reads the SPEF that a
# session of its own extracted from the routed database (flow/spef.tcl),
# and this stage extracts only after its database is written.
define_process_corner -ext_model_index 0 X
proc read_parasitics {file} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $file
  }
}
proc read_routed_parasitics {name} {
  global kit out
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/$name.spef
  read_parasitics $out/$name.spef
}

# five picoseconds below sign-off's 60 ps, for the change of extraction
set clock_slew_limit 55

proc report_eco {name} {
  global reports clock_slew_limit
  report_slacks $name
  set stream [open $reports/$name.eco.txt w]
  puts $stream "clock pins over $clock_slew_limit ps at TT: [llength [slow_clock_pins $clock_slew_limit]]"
  close $stream
  puts [exec cat $reports/$name.eco.txt]
  report_check_types -max_slew -max_capacitance -violators > $reports/$name.electrical.txt
  set stream [open $reports/$name.electrical.txt]
  set text [read $stream]
  close $stream
  puts "signal and clock pins over the slew or capacitance limit: [regexp -all {VIOLATED} $text]"
}

remove_fillers
read_parasitics $out/$eco_source.spef
report_eco $eco_stage.before

# cells and connections as they stand, to find what the repair touches
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} name
  return $name
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [footprint [$inst getMaster]]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Every edit from here on marks its nets for the incremental global route,
# with the adjustments of the global route's own stage. A net made before
# this point got no guide and was left unrouted (clknet_clkleaf_70_half).
set_route_adjustments
global_route -start_incremental -allow_congestion -congestion_iterations 12

if {$eco_step eq "clock"} {
# clock drivers up a size, then the leaves that are still over cut in two
# (flow/clock_slew.tcl)
set clock_resized [resize_clock_drivers $clock_slew_limit eco]
set clock_resized [dict merge $clock_resized [cut_wide_leaves $clock_slew_limit eco]]
}

# Placement estimates go under the extracted wires, so that every net the
# repair changes is estimated again. Without them the resizer falls back to
# wire loads (EST-0027). The SPEF is read on both sides of the estimate:
# estimated with no SPEF read, every later repair stopped with EST-0104.
estimate_parasitics -placement
read_parasitics $out/$eco_source.spef

if {$eco_step eq "clock"} {
# Each changed clock driver is shifted by a site and back, so that its nets
# are routed again for certain.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {name inst} $clock_resized {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site}] $y
  $inst setLocation $x $y
}

}

if {$eco_step eq "repair"} {
# Signal slew and capacitance on the routed wires. The global route's repair
# rounds ran no slew repair, and the routed wires of the split clock gates'
# scan enables, some scan links and the relay's middle registers came out
# longer than their estimate (220 pins over 320 ps at SS). Without a length
# bound and margins, a first try left 47 pins over, on nets that the router
# took around the bank row on M2 and M3 (the enable of two banks' chip
# selects ran 250 um for 91 um between its pins).
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 10 -verbose

# Hold in both modes at once (flow/corners.tcl).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
repair_hold_both_modes -hold_margin 10 -max_buffer_percent 2 -verbose

# Setup. The relay's middle_tag registers hold their value through a load
# enable whose loop runs from QN over the slice and back (-25.7 ps at SS);
# the scan flop may take a larger drive here. Buffer removal under the
# incremental route stopped with GRT-0703, and clones are kept out with it.
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
repair_timing -setup -setup_margin 20 -skip_buffer_removal -skip_gate_cloning -verbose

}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so that only nets near a change are routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [$inst getLocation] [footprint [$inst getMaster]]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[catch {detailed_placement} message]} {
  # A new cell that finds no free site between locked cells (DPL-0036)
  # frees the unchanged cells near any changed one for a second try.
  set reach [expr {5 * $micron}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    dict set bins [expr {$x / $reach}],[expr {$y / $reach}] 1
  }
  set freed 0
  foreach inst $locked {
    # the tree stays as the clock step left it
    if {$eco_step eq "repair" && [is_clock_cell $inst]} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $bins [expr {$column + $dx}],[expr {$row + $dy}]] && [$inst getPlacementStatus] eq "LOCKED"} {
          $inst setPlacementStatus PLACED
          incr freed
        }
      }
    }
  }
  puts "eco: $message, $freed locked cells freed around the changed ones"
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# what the repair changed: cells new, moved or given another footprint, and
# the nets on them or with new pins, which alone are routed again
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [footprint [$inst getMaster]]]} continue
  dict set changed_cells $name 1
}
set reroute {}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  incr touched $changed
  foreach iterm [$net getITerms] {
    if {$changed} break
    set changed [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {$changed} {
    lappend reroute $net
  }
}
puts "eco: [dict size $changed_cells] cells new, moved or resized, $touched nets with new pins, [llength $reroute] nets to route again"

# decap and fillers back in the gaps
# each threshold voltage has its own implant, so each gets its own fill
filler_placement [vt_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}]
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations 12 -congestion_report_file $reports/$eco_stage.incremental.rpt -verbose

if {$eco_step eq "clock"} {
# Only the changed nets lose their wires; every other net keeps the source
# stage's route, and the detailed router routes the changed ones on the
# incremental global route's guides and repairs what they meet. Started
# from wires that an extraction in the same session had rewritten, this
# diverged (2,267,211 violations in the first round); on the routed
# database as written, with the wires of nine nets taken away, its first
# round ended with one violation.
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Bounded: what is left goes to the next stage, which lists it. Ten
# threads, pinned, so that the route repeats exactly. With no clock change
# the source stage's route stands, and so does its router's report.
if {[llength $reroute]} {
  set_thread_count 10
  detailed_route -output_drc $reports/$eco_stage.drc.rpt -droute_end_iter 30 -verbose 1
  set_thread_count 4
} else {
  puts "eco: no clock change, the route of $eco_source stands"
  file copy -force $reports/$eco_source.drc.rpt $reports/$eco_stage.drc.rpt
}
}

if {$eco_step eq "repair"} {
# The repair step routes the whole block again from a fresh global route.
# Its incremental route, with the unchanged nets' wires kept, stopped in its
# third round with DRT-1231 (the scan enable pin of an unmoved register
# without an access point) on the clock step's routed database, also with
# the stored pin access cleared or every pin's access computed first.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
route_fresh $reports/$eco_stage.congestion.rpt
set_thread_count 10
detailed_route -output_drc $reports/$eco_stage.drc.rpt -verbose 1
set_thread_count 4
}

# the database first, then the extraction for the stage's report
set_case_analysis 0 [get_ports scan_en]
finish_stage $eco_stage
unset_case_analysis [get_ports scan_en]
read_routed_parasitics $eco_stage
report_stage $eco_stage
report_eco $eco_stage
