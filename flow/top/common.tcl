source flow/common.tcl

# partition abstract
# The drop solver feeds a block's supply current in at one node of each pin
# shape, the one nearest the instance's centre, so the top reads a copy of
# the partition's LEF whose supply straps are cut into pieces
# (flow/top/supply_pins.py). The current then enters along the straps, as
# the partition's cells draw it.
set abstract_lef $out/partition/$partition.lef
set abstract_liberty $abstract_dir/${partition}_SS.lib
foreach file [list $abstract_lef $abstract_liberty] {
  if {![file exists $file]} {
    error "the partition abstract $file is missing"
  }
}

# The partition's insertion delay at SS, as its SS view carries it
# (flow/abstract.tcl prints it in the session that writes the view).
proc view_insertion {corner} {
  global abstract_dir
  set log $abstract_dir/logs/$corner.log
  if {![file exists $log]} {
    error "the partition view's log $log is missing"
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {![regexp "abstract: clk_core insertion (\[0-9.\]+) ps at $corner" $text -> figure]} {
    error "no insertion delay in $log"
  }
  return $figure
}
set partition_clock_latency [view_insertion SS]

rename read_physical read_kit_physical
proc read_physical {} {
  global abstract_lef
  read_kit_physical
  read_lef $abstract_lef
}

rename read_timing read_kit_timing
proc read_timing {} {
  global abstract_liberty
  read_kit_timing
  read_liberty $abstract_liberty
}

# M8 and M9 carry no resistance in the kit, which stops the grid analysis.
# They take the extraction rules' figures.
rename setup_tools setup_kit_tools
proc setup_tools {} {
  global design
  setup_kit_tools
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147
  # Placement estimates take signal wires as flow/settings/$design.wire_rc.tcl
  # gives them, fitted to the top's own global route (flow/top/wire_rc_fit.py),
  # which setup_kit_tools reads. Taken as M6 (11.9 ohm/um), they read
  # -46.5 ps at 10_timing on run 3, and the global route put the same nets
  # on M2 to M5, detours round the partitions included, at -603.6 ps.
  if {![file exists flow/settings/$design.wire_rc.tcl]} {
    error "the top's wire estimate flow/settings/$design.wire_rc.tcl is missing"
  }
}

# constraints, with one allowance
# While the partition's scan chains are not stitched, its scan_out pins carry
# no arc in the abstract, so the top's scan_out ports that they drive are
# unconstrained endpoints. Those alone are allowed, and only while the arc is
# missing. Every other fault of check_setup stops the stage.
proc check_constraints {} {
  global reports
  set file $reports/check_setup.txt
  if {[check_setup -verbose > $file]} {
    return
  }
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set section ""
  set faults {}
  set allowed 0
  foreach line $lines {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} continue
    if {![regexp {^  (\S+)$} $line -> name]} {
      if {[string trim $line] ne ""} {
        lappend faults $line
      }
      continue
    }
    if {$section eq "unconstrained endpoints" && [unstitched_scan_port $name]} {
      incr allowed
    } else {
      lappend faults "$section: $name"
    }
  }
  if {[llength $faults] || !$allowed} {
    puts [join [lrange $faults 0 49] \n]
    error "check_setup: [llength $faults] unconstrained endpoints or other setup faults"
  }
  puts "check_setup: $allowed scan_out ports wait for the partition's scan chains"
}

proc unstitched_scan_port {name} {
  global partition
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![string match scan_out* $name]} {
    return 0
  }
  set net [$bterm getNet]

  # back through repair buffers to the driver
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master getName] eq $partition} {
      return [expr {[string match scan_out* $pin] && ![llength [get_timing_edges -to [get_pins "[$inst getName]/$pin"]]]}]
    }
    if {![regexp {^(BUF|INV)x} [$master getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# worst path of each interface
proc report_interfaces {name} {
  global reports
  set groups {
    "samples in"              -from {get_ports rx*}
    "samples to partitions"   -to {get_pins {u_part_*/in_* u_part_*/pass_in_*}}
    "partition to partition"  -from {get_pins {u_part_*_p0/pass_out_* u_part_*_p0/out_data* u_part_*_p0/out_valid
                                 u_part_*_p0/out_last u_part_*_p0/out_user*}}
    "streams to joins"        -from {get_pins {u_part_*_p1/out_data* u_part_*_p1/out_valid u_part_*_p1/out_last
                                 u_part_*_p1/out_user* u_part_*_p1/relay_out_data* u_part_*_p1/relay_out_valid
                                 u_part_*_p1/relay_out_last u_part_*_p1/relay_out_user*}}
    "fronthaul out"           -to {get_ports {fh*_data* fh*_valid fh*_last fh*_user*}}
    "fronthaul ready"         -from {get_ports fh*_ready}
    "AXI in"                  -from {get_ports axi_*}
    "AXI out"                 -to {get_ports axi_*}
    "symbol strobe in"        -from {get_ports sym_strobe}
    "configuration out"       -to {get_pins {u_part_*/cfg_strobe u_part_*/cfg_bank u_part_*/cfg_state*
                                 u_part_*/cfg_symbol*}}
    "tables out"              -to {get_pins {u_part_*/tbl_req u_part_*/tbl_write u_part_*/tbl_sel*
                                 u_part_*/tbl_addr* u_part_*/tbl_wdata*}}
    "tables and status in"    -from {get_pins {u_part_*/tbl_ack u_part_*/tbl_err u_part_*/tbl_rdata*
                                 u_part_*/status_* u_part_*/cfg_applied}}
  }
  set summary [open $reports/$name.interfaces.txt w]
  set details $reports/$name.interfaces.paths.txt
  file delete $details
  puts $summary [format "%-24s %10s  %s" interface slack_ps "startpoint -> endpoint"]
  foreach {label option query} $groups {
    set selection [list $option [eval $query]]
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]
    if {![llength $ends]} {
      puts $summary [format "%-24s %10s" $label "no path"]
      continue
    }
    set end [lindex $ends 0]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts $summary [format "%-24s %10.1f  %s -> %s" $label [get_property $end slack] $from $to]
    set stream [open $details a]
    puts $stream "# $label"
    close $stream
    report_checks -path_delay max -digits 1 -fields {slew cap fanout} {*}$selection >> $details
  }
  close $summary
  puts [exec cat $reports/$name.interfaces.txt]
}

# partition clocks before the tree
# The partition's views carry its insertion delay in their arcs, so while
# the clocks are ideal its clock pins are taken that much early. All sinks
# of both levels then start at one latency, as the tree will build them.
rename read_constraints read_level_constraints
proc read_constraints {mode} {
  global partition partition_clock_latency
  read_level_constraints $mode
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $partition" *] -filter "name == clk_core"]
  if {![llength $pins]} {
    return
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency $pins
  } else {
    set_clock_latency [expr {-$partition_clock_latency}] $pins
  }
}

rename finish_stage finish_kit_stage
proc finish_stage {name} {
  report_interfaces $name
  finish_kit_stage $name
}

# slow and fast corners in one session, each with its partition view
source flow/corners.tcl
rename read_timing_corners read_kit_timing_corners
proc read_timing_corners {} {
  global abstract_dir partition
  read_kit_timing_corners
  foreach {corner tag} {slow SS fast FF} {
    set file $abstract_dir/${partition}_$tag.lib
    if {![file exists $file]} {
      error "the partition view $file is missing"
    }
    read_liberty -corner $corner $file
  }
}

# one corner alone, with its partition view, in one mode
# A divided clock takes the slow corner's delays at the fast one when both
# corners share a session, so hold is repaired one corner at a time.
proc load_stage_corner {name tag {mode func}} {
  global out kit vt_list abstract_dir partition min_layer max_layer clock_layers
  read_db $out/$name.odb
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib]] 0]
    }
  }
  foreach file [lsort [glob $kit/lib/NLDM/fakeram*.lib]] {
    read_liberty $file
  }
  read_liberty $abstract_dir/${partition}_$tag.lib
  setup_tools
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
}

# hold repair up to the buffer limit
# Reaching the limit leaves the stage's database and reports as they are and
# is recorded, so that a far-off design still reaches routing, where the
# remaining misses show in the stage reports.
proc repair_hold {name} {
  global hold_margin hold_buffer_percent reports
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    set stream [open $reports/$name.hold_limit.txt w]
    puts $stream "hold repair stopped at the buffer limit of $hold_buffer_percent%"
    close $stream
    puts "hold repair stopped at the buffer limit of $hold_buffer_percent%"
  }
}

# nets that the hold repair at FF leaves alone
# The hold stages see FF alone, so their repair cannot tell what a hold cell
# costs at SS. On run 3 it put two HB4xp67 at each fh ready port, ahead of
# about 600 slice registers, for output registers that were 15 ps short at
# FF, and setup at SS on placement estimates fell from -46.5 ps
# (10_timing) to -257.7 ps (11_scan_hold). So the SS session of 10_timing
# lists every net that is within setup_guard of failing at SS, reaches more
# than one endpoint, and drives no endpoint directly; the FF sessions hold
# those nets during their repair. Hold delay then goes beside a register's
# own input, where it delays nothing else, or where SS setup has room.
proc endpoint_reach {net} {
  global reach
  set id [$net getId]
  if {[dict exists $reach $id]} {
    return [dict get $reach $id]
  }
  dict set reach $id 0
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {$count > 1} break
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [endpoint_reach [$output getNet]]
      }
    }
  }
  set count [expr {min($count, 2)}]
  dict set reach $id $count
  return $count
}

proc drives_endpoint {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return 1
    }
  }
  return 0
}

proc write_setup_guard {file} {
  global setup_guard reach
  set reach {}
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [drives_endpoint $net]} continue
    set slack 1e30
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack < $setup_guard && [endpoint_reach $net] > 1} {
      lappend names [$net getName]
    }
  }
  set stream [open $file w]
  puts $stream [join $names \n]
  close $stream
  puts "setup guard: [llength $names] nets within $setup_guard ps of failing at SS, written to $file"
}

proc hold_setup_guard {file} {
  set block [ord::get_db_block]
  set stream [open $file]
  set held {}
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  close $stream
  puts "setup guard: [llength $held] nets held during the hold repair"
  return $held
}

proc release_setup_guard {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# overflow after a global route
# The gate for the detailed route is the router's final table, summed over
# the layers after layer assignment, from which the guides are written. Its
# congestion report counts edges of the two-dimensional grid and can list
# some that no written guide crosses: on the first global route with the
# fronthaul pins spread, 82 of its 114 gcells lay inside the partitions'
# outlines, where no guide of the nets that it named ran, and the table's
# total was 0. Both figures go into the stage's overflow report.
proc count_overflow {name file route_log} {
  global reports
  # Tcl takes a whole expression as non-greedy when its first quantifier is,
  # which read a total of 184 as 1, so the table is found first.
  set table [string first "Final congestion report:" $route_log]
  if {$table < 0 || ![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} \
      [string range $route_log $table end] -> total]} {
    error "global route: the router's final congestion table was not found"
  }
  set gcells 0
  if {[file exists $file]} {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[regexp -nocase {^\s*violation type} $line]} {
        incr gcells
      }
    }
    close $stream
  }
  set stream [open $reports/$name.overflow.txt w]
  puts $stream "overflow $total"
  puts $stream "report_gcells $gcells"
  close $stream
  puts "global route: overflow $total after layer assignment, $gcells gcells in the congestion report"
  return $total
}

# pins over the slew, capacitance and fanout limits, for the stage report
proc report_electrical {name} {
  global reports
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/$name.electrical.txt
  set stream [open $reports/$name.electrical.txt a]
  puts $stream [format "slew_violations %d capacitance_violations %d fanout_violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  close $stream
  puts [exec tail -1 $reports/$name.electrical.txt]
}

# worst setup and hold slack of the loaded corner, for the stage report
proc report_corner_slacks {name tag} {
  global reports
  set stream [open $reports/$name.slacks.txt w]
  puts $stream [format "%s setup_wns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $tag \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $stream
  puts [exec cat $reports/$name.slacks.txt]
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$name.hold_paths.txt
}
