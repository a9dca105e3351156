source flow/settings/$::env(LEVEL).tcl
set kit $::env(KIT)
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
suppress_message STA 1212

proc read_physical {} {
  global kit vt_list
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach file [lsort [glob $kit/lef/fakeram*.lef]] {
    read_lef $file
  }
}

proc read_timing {} {
  global kit vt_list
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib]
    }
  }
  foreach file [lsort [glob $kit/lib/NLDM/fakeram*.lib]] {
    read_liberty $file
  }
}

proc load_stage {name} {
  global out min_layer max_layer
  read_db $out/$name.odb
  read_timing
  setup_tools
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  read_constraints func
}

proc setup_tools {} {
  global kit design
  source $kit/setRC.tcl
  # wire resistance and capacitance fitted to this level's own extraction
  if {[file exists flow/settings/$design.wire_rc.tcl]} {
    source flow/settings/$design.wire_rc.tcl
  }
  # kit rules, DFFHQx4 (no scan twin), scan flops and clock gates
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
}

# constraints, with every unmatched name an error
proc strict_get {getter args} {
  set options [lrange $args 0 end-1]
  if {"-of_objects" ni $options} {
    foreach pattern [lindex $args end] {
      if {![llength [loose_$getter {*}$options -quiet $pattern]]} {
        error "SDC: $getter $pattern matches nothing"
      }
    }
  }
  return [loose_$getter {*}$args]
}

proc read_constraints {mode} {
  global design
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach getter $getters {
    rename $getter loose_$getter
    interp alias {} $getter {} strict_get $getter
  }
  set failed [catch {read_sdc flow/sdc/$design.$mode.sdc} message]
  foreach getter $getters {
    rename $getter {}
    rename loose_$getter $getter
  }
  if {$failed} {
    error $message
  }
}

proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup: unconstrained endpoints or other setup faults"
  }
}

# supply pins
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        puts "supply pin open: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# macros inside the core, on the grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $corners
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
}

# share of each threshold voltage
proc vt_shares {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  return [list $total $counts]
}

proc check_vt {} {
  lassign [vt_shares] total counts
  if {$total && [dict get $counts SL] > 0.25 * $total} {
    error "SLVT holds [dict get $counts SL] of $total cells, over the specification's 25%"
  }
}

proc report_stage {name} {
  global reports
  set file $reports/$name.txt
  lassign [vt_shares] total counts
  set area 0.0
  set core_area 0.0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set unit [$block getDbUnitsPerMicron]
  set area [expr {$area / $unit / $unit}]

  set stream [open $file w]
  puts $stream "stage $name"
  puts $stream [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $stream [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $stream "cells $total"
  dict for {vt count} $counts {
    puts $stream [format "cells_%s %d %.1f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
  }
  puts $stream [format "cell_area_um2 %.1f" $area]
  if {[$block getCoreArea] ne "NULL" && [[$block getCoreArea] dx] > 0} {
    set core [$block getCoreArea]
    set free [expr {[$core dx] * double([$core dy]) / $unit / $unit - [macro_area]}]
    puts $stream [format "utilization_of_free_core %.3f" [expr {$area / $free}]]
  }
  close $stream
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$name.paths.txt
  puts [exec cat $file]
}

proc macro_area {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set area [expr {$area + [$box getDX] * double([$box getDY]) / $unit / $unit}]
    }
  }
  return $area
}

proc finish_stage {name} {
  global out
  check_constraints
  global_connect
  check_supplies
  if {[llength [[ord::get_db_block] getRows]]} {
    check_macros
  }
  check_vt
  report_stage $name
  write_db $out/$name.odb
}
