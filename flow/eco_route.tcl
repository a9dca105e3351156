# Shared by the ECO's second round (flow/eco_second.tcl): parasitics of the
# routed wires, the round's report, what the round changed, and the route of
# only the changed nets. The first round (flow/eco.tcl) holds the same steps
# inline.

# Parasitics of the routed wires, one rule set for every corner. The
# extraction rewrites the routed wires that it reads, so a round reads the
# SPEF that a session of its own extracted (flow/spef.tcl) and extracts only
# after its database is written.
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

# Cells compare by place, orientation and drawing (footprint,
# flow/vt_swap.tcl), nets by their pins.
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
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} drawing
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] $drawing]
  }
  return $state
}
proc net_pin_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set state [$net getName] [net_pins $net]
  }
  return $state
}

# A net that keeps its name but not its pins would take its old wires from
# the source stage's SPEF (STA-1651: pins no longer on it), so after a
# round's own edits it takes a new name, and with it the placement
# estimate; a port's net keeps the port's name.
proc rename_changed_nets {pins_before tag} {
  set renamed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] eq [net_pins $net]} continue
    $net rename ${name}_$tag
    incr renamed
  }
  return $renamed
}

# The nets with new pins or on a cell that is new, moved or of another
# drawing, which alone are routed again.
proc changed_nets {cells_before pins_before} {
  set block [ord::get_db_block]
  set changed_cells [dict create]
  set moved 0
  dict for {name now} [cell_state] {
    if {[dict exists $cells_before $name]} {
      set was [dict get $cells_before $name]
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
  return $reroute
}

# Only the changed nets lose their wires; the detailed router routes them
# on the incremental global route's guides. Ten threads, pinned, so that
# the route repeats exactly; what is left goes to the next stage.
proc route_changed_nets {nets drc_report} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_thread_count 10
  detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1
  set_thread_count 4
  check_placement -verbose
}
