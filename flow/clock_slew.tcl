# Clock leaves over a slew limit at TT, mended on the wires of the session's
# parasitics: the global route's (flow/global_route.tcl), before hold
# repair, and the routed ones of the ECO's clock step (flow/eco.tcl).
# The session reads the typical corner as "typ" (read_timing_three_corners).

# clock pins of registers and SRAMs over a slew limit at TT
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    # the slew at SS is never below that at TT
    if {[get_property $pin slew_max] <= $limit} continue
    sta::redirect_string_begin
    report_slews -corner typ $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "clock slew: cannot read the slew of [get_full_name $pin] from '$text'"
    }
    if {max($rise, $fall) > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# Each driver whose pins are over the limit goes up a size in its own
# family, until none is or the family ends. The tree's sizing step took
# early leaves down a size to meet one arrival, and on routed wires 184 clock
# pins then read over 60 ps at TT, 162 of them in the beam buffer. Returns
# the resized instances by name.
proc resize_clock_drivers {limit tag} {
  set families {
    BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
    ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  }
  set changed [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    set drivers [dict create]
    foreach pin [slow_clock_pins $limit] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    set resized 0
    set stuck {}
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|ICG)(x[0-9a-zA-Z]+)_ASAP7_75t_([A-Z]+)$} $master -> family size vt]} {
        lappend stuck "$name ($master)"
        continue
      }
      set sizes [dict get $families $family]
      set position [lsearch -exact $sizes $family$size]
      if {$position < 0 || $position + 1 >= [llength $sizes]} {
        lappend stuck "$name ($master)"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$position + 1}]]_ASAP7_75t_$vt]
      dict set changed $name $inst
      incr resized
    }
    puts "$tag: clock round $round, [dict size $drivers] drivers over $limit ps at TT, $resized resized"
    if {[llength $stuck]} {
      puts "$tag: clock drivers that cannot grow: [join $stuck {, }]"
    }
    if {!$resized} break
  }
  puts "$tag: [dict size $changed] clock drivers resized"
  return $changed
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A gate that cannot grow far enough spans too wide a leaf: its 19 or 20
# registers were left whole by the tree, though they spread over 40 to 50 um,
# and at ICGx8DC the slew at TT still read 58 to 106 ps on routed wires. Such
# a leaf is cut in two across its larger extent, and each part gets its own
# copy of the driver at its centre. Returns the drivers and copies by name.
proc cut_wide_leaves {limit tag} {
  set block [ord::get_db_block]
  set changed [dict create]
  set nets {}
  foreach pin [slow_clock_pins $limit] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] [lindex [[$iterm getInst] getLocation] 1] $iterm]
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
      puts "$tag: leaf [$net getName] has [llength $sinks] sinks and is not cut"
      continue
    }
    set xs [lsort -integer -index 0 $sinks]
    set ys [lsort -integer -index 1 $sinks]
    set axis [expr {[lindex $xs end 0] - [lindex $xs 0 0] >= [lindex $ys end 1] - [lindex $ys 0 1] ? 0 : 1}]
    set ordered [lsort -integer -index $axis $sinks]
    # cut at the widest gap between neighbouring sinks along that extent, so
    # that outlying registers get the copy and the rest keep their driver; a
    # cut at the median left bank 2's write-data registers on a driver placed
    # between two far groups, 90 ps late at FF (hold -44.5 ps)
    set half 1
    set widest -1
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set gap [expr {[lindex $ordered $i $axis] - [lindex $ordered [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set half $i
      }
    }
    set first {}
    set second {}
    foreach entry [lrange $ordered 0 [expr {$half - 1}]] { lappend first [lindex $entry 2] }
    foreach entry [lrange $ordered $half end] { lappend second [lindex $entry 2] }

    set original [$driver getInst]
    # a leaf cut once already takes a numbered name
    set suffix _half
    for {set n 2} {[$block findInst [$original getName]$suffix] ne "NULL" || [$block findNet [$net getName]$suffix] ne "NULL"} {incr n} {
      set suffix _half$n
    }
    set copy [odb::dbInst_create $block [$original getMaster] [$original getName]$suffix]
    set copy_net [odb::dbNet_create $block [$net getName]$suffix]
    $copy_net setSigType CLOCK
    foreach iterm [$original getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$iterm eq $driver} {
        [$copy findITerm $name] connect $copy_net
      } else {
        [$copy findITerm $name] connect [$iterm getNet]
      }
    }
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $original setLocation {*}[centre $first]
    $copy setLocation {*}[centre $second]
    $copy setPlacementStatus PLACED
    dict set changed [$original getName] $original
    dict set changed [$copy getName] $copy
    puts "$tag: leaf [$net getName] of [$original getName] halved, [llength $first] and [llength $second] pins"
  }
  return $changed
}
