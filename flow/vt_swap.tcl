# Setup by threshold-voltage swap alone, on routed wires that must stay as
# they are. The kit draws each cell alike in every threshold voltage, pins
# included (only the implant layer differs), so a swap changes no wire and
# the extracted parasitics stay valid. The resizer's own swap
# (repair_timing -sequence vt_swap) cannot serve here: it also sized cells
# up and took a hold cell for a buffer of another drawing, and the nets of
# the cells that it touched lost their routed wires (20 nets unrouted after
# 9 swaps), since it updates the global router's dirty nets.
#
# Each round takes the worst endpoint below the margin at SS and moves the
# cell with the largest stage delay on its path that can go one threshold
# voltage faster (RVT to LVT to SLVT), while SLVT stays within the
# specification's 25% of cells. The swap goes through the timer
# (replace_cell), so the next round sees it.

# a cell's drawing: its master's name without the threshold voltage
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} name
  return $name
}

# the next faster threshold voltage of a kit cell, or "" if none
proc faster_master {name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $vt]
  if {$next eq "" || [[ord::get_db] findMaster ${base}_ASAP7_75t_$next] eq "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

# cells that are never swapped: hold cells (kept as the hold repair left
# them), clock cells, macros
proc swap_allowed {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match HB* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc slvt_room {} {
  lassign [vt_shares] total counts
  return [expr {0.25 * $total - [dict get $counts SL] - 1}]
}

# The worst path at SS as cells and stage delays (the delay on each output
# pin's line, its input wire included), with its slack; a line of the path
# that is not understood stops the step, and so does a report whose first
# path is not the worst slack at SS (the report gives one path a group,
# sorted by slack).
proc worst_path_stages {} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -group_path_count 1 -sort_by_slack -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "vt swap: no slack in the path report: $text"
  }
  set worst [sta::worst_slack -corner slow -max]
  if {abs($slack - $worst) > 0.01} {
    error "vt swap: the path report's first slack ($slack ps) is not the worst at SS ($worst ps)"
  }
  set stages {}
  set in_path 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line -> delay time inst pin cell]} {
      set in_path 1
      lappend stages [list $delay $inst $pin]
    } elseif {$in_path && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((in|out)\)\s*$} $line]} {
      # a port on the path
    } elseif {$in_path && [string trim $line] ne ""} {
      error "vt swap: unparsed line of the path report: '$line'"
    }
  }
  if {![llength $stages]} {
    error "vt swap: no cell in the path report: $text"
  }
  return [list $slack $stages]
}

# Returns the number of swaps; the caller reads what is left.
proc swap_for_setup {margin max_swaps} {
  set block [ord::get_db_block]
  set swaps 0
  while {$swaps < $max_swaps} {
    lassign [worst_path_stages] slack stages
    if {$slack >= $margin} break
    set choice ""
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      lassign $stage delay name pin
      # the database keeps the netlist's escaped brackets
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "vt swap: $name of the path report is not in the database"
      }
      set mterm [[$inst getMaster] findMTerm $pin]
      if {$mterm eq "NULL" || [$mterm getIoType] ne "OUTPUT"} continue
      if {![swap_allowed $inst]} continue
      set next [faster_master [[$inst getMaster] getName]]
      if {$next eq ""} continue
      if {[string match *_SL $next] && [slvt_room] < 1} continue
      set choice [list $inst $next]
      break
    }
    if {$choice eq ""} {
      puts "vt swap: no cell left to swap on the worst path ($slack ps)"
      break
    }
    lassign $choice inst next
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      error "vt swap: [$inst getName] is not one cell for the timer"
    }
    replace_cell $cell $next
    if {[[$inst getMaster] getName] ne $next} {
      error "vt swap: [$inst getName] did not take $next"
    }
    incr swaps
  }
  puts "vt swap: $swaps cells swapped"
  return $swaps
}
