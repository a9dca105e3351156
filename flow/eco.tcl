# The last misses of the routed partition, mended in one step on its own
# extracted wires (12_eco, from 11_detail_route): clock drivers over
# sign-off's clock slew limit go up a size, then signal slew and
# capacitance, setup by threshold-voltage swap and then sizing with no net
# split, and hold in both modes. Only the nets that the step touches lose
# their wires; every other net keeps the detailed route's. The last setup
# is mended by swap alone on the final wires (flow/eco_check.tcl).
#
# History (runs/2026-12-26-partition-eco-route.rst and
# runs/2026-12-26-partition-small-eco.rst): a repair that buffered every
# wire longer than 80 um and locked the unchanged cells changed about 1,000
# cells; its placement found no site among the locked cells, freed
# thousands, and the incremental route of about 2,000 nets stopped with
# DRT-1231, while a route of the whole block replaced the wires that the
# repair had been judged on. On the routed database of the chain the
# misses were 12 setup endpoints (a launch register driving a long wire
# into a ripple of MAJ cells), slew on a handful of nets, and a few clock
# pins, which sizing, a few buffers and hold cells mend.
source flow/common.tcl
source flow/fill.tcl
source flow/corners.tcl
source flow/clock_slew.tcl
source flow/route_layers.tcl
source flow/vt_swap.tcl

set eco_source 11_detail_route
set eco_stage 12_eco

# slow and fast corners for the repair, and the typical one for sign-off's
# clock slew limit
load_stage_corners $eco_source {slow SS typ TT fast FF}
unset_case_analysis [get_ports scan_en]

# Parasitics of the routed wires, one rule set for every corner. The
# extraction rewrites the routed wires that it reads: a database written
# after it fails the router's own rule check, and a detailed route that
# starts from such wires diverges. So the repair reads the SPEF that a
# session of its own extracted from the routed database (flow/spef.tcl,
# made by make from the source stage's database), and this stage extracts
# only after its database is written.
define_process_corner -ext_model_index 0 X
proc read_parasitics {file} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $file
  }
}
proc read_routed_parasitics {name} {
  global kit out
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/$name.eco.spef
  read_parasitics $out/$name.eco.spef
}

# Sign-off's clock slew limit at TT. The tree's stages aim 5 ps below it
# for the change from estimated to extracted wires; here the wires are the
# routed ones, and on the third pass this extraction gave sign-off's own
# figures. A first try of this step that took two clock drivers up a size
# for pins between 55 and 60 ps left 11 clock pins over 60 ps after their
# nets' new route, from none.
set clock_slew_limit 60

proc report_eco {name} {
  global reports clock_slew_limit
  report_slacks $name
  set stream [open $reports/$name.eco.txt w]
  puts $stream "clock pins over 55 ps at TT: [llength [slow_clock_pins 55]]"
  puts $stream "clock pins over sign-off's $clock_slew_limit ps at TT: [llength [slow_clock_pins $clock_slew_limit]]"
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

# Cells and connections as they stand, to find what the repair touches.
# A cell compares by its drawing (footprint, flow/vt_swap.tcl), so a
# threshold-voltage swap does not put its nets on the list to route again.
# The resizer's swap does mark them for the global router, though, and its
# incremental route may take their wires anyway (flow/vt_swap.tcl); the
# count below is of the nets that this step itself takes the wires off.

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
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Every edit from here on marks its nets for the incremental global route,
# with the adjustments of the global route's own stage. A net made before
# this point gets no guide and is left unrouted.
set_route_adjustments
global_route -start_incremental -allow_congestion -congestion_iterations 12

# Clock drivers over the limit go up a size in their family, with no
# leaf cut: a cut makes new clock nets, which the hold repair would judge
# on placement estimates (an earlier ECO moved the SRAMs' clock by up to
# 48 ps at FF after its hold repair that way).
set clock_resized [resize_clock_drivers $clock_slew_limit eco]

# Placement estimates go under the extracted wires, so that every net the
# repair changes is estimated again. Without them the resizer falls back to
# wire loads (EST-0027). The SPEF is read on both sides of the estimate:
# estimated with no SPEF read, every later repair stopped with EST-0104.
estimate_parasitics -placement
read_parasitics $out/$eco_source.spef

# Signal slew and capacitance, with no bound on wire length: on the chain's
# routed database 35 pins on a few nets were over, which a handful of
# buffers and one resize mend; the bound of 80 um that an earlier ECO used
# put 560 buffers on 569 nets.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Setup. A threshold-voltage swap first, with a margin, since it changes
# no wire and its figure holds after the route. Then sizing and pin swaps
# for what is left, with no net split; each of these routes its nets again,
# judged here on placement estimates. On the chain's routed database a
# first try that sized first (21 cells up) read +20.9 ps before its route
# and -129.2 ps after it: the nets of the larger cells in the spatial DFT's
# adder came back from the incremental route up to 2.5 times longer (3.9 to
# 9.8 fF). The scan flop may take a larger drive here.
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
set no_split {-skip_buffer_removal -skip_gate_cloning}
repair_timing -setup -setup_margin 40 -sequence vt_swap {*}$no_split -verbose
repair_timing -setup -setup_margin 20 -sequence vt_swap,sizeup,swap {*}$no_split -verbose

# Hold in both modes at once (flow/corners.tcl), a few hold cells. On the
# chain's routed database one endpoint was below zero (-2.0 ps) and 19
# below 8 ps; a margin of 8 ps put 24 hold cells in, and one of them, an
# HB3 on a relay input, drove 8.1 fF after its route and cost that input
# 43.4 ps of setup.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
repair_hold_both_modes -hold_margin 3 -max_buffer_percent 1 -verbose

# the hold cells take a little setup back
repair_timing -setup -setup_margin 30 -sequence vt_swap {*}$no_split -verbose
report_eco $eco_stage.repaired

# New and resized cells are legalized; every cell already on a legal site
# stays where it is (-incremental), so only nets near a change move.
detailed_placement -incremental
check_placement -verbose

# what the step changed: cells new, moved or given another master, and the
# nets on them or with new pins, which alone are routed again
set changed_cells [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} continue
    if {[lrange $was 0 1] ne [lrange $now 0 1]} {
      incr moved
    }
  }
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
puts "eco: [dict size $changed_cells] cells new, moved or changed ($moved of the old ones moved), $touched nets with new pins, [llength $reroute] nets to route again"

# decap and fillers back in the gaps
# each threshold voltage has its own implant, so each gets its own fill
filler_placement [vt_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}]
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations 12 -congestion_report_file $reports/$eco_stage.incremental.rpt -verbose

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
# threads, pinned, so that the route repeats exactly.
set_thread_count 10
detailed_route -output_drc $reports/$eco_stage.drc.rpt -droute_end_iter 30 -verbose 1
set_thread_count 4
check_placement -verbose

# the database first, then the extraction for the stage's report
set_case_analysis 0 [get_ports scan_en]
finish_stage $eco_stage
unset_case_analysis [get_ports scan_en]
read_routed_parasitics $eco_stage
report_eco $eco_stage
