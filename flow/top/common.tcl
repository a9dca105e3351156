source flow/common.tcl

# partition abstract
set abstract_lef $abstract_dir/$partition.lef
set abstract_liberty $abstract_dir/${partition}_SS.lib
foreach file [list $abstract_lef $abstract_liberty] {
  if {![file exists $file]} {
    error "the partition abstract $file is missing"
  }
}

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
rename setup_tools setup_kit_tools
proc setup_tools {} {
  setup_kit_tools
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147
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

rename finish_stage finish_kit_stage
proc finish_stage {name} {
  report_interfaces $name
  finish_kit_stage $name
}
