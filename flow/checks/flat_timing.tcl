# Flat timing of both levels in one mode and one corner (flow/checks/flat_timing.py runs it)
suppress_msg 1212

set corner $env(CORNER)
set partition $env(PARTITION)
set reports $env(REPORTS)
file mkdir $reports

# libraries, as flow/checks/flat_timing.py lists them for this corner
foreach file $env(LIBERTY) {
  read_liberty $file
}

# netlists, the partition as a module of the top
read_verilog $env(PARTITION_NETLIST)
if {$env(TOP_NETLIST) ne ""} {
  read_verilog $env(TOP_NETLIST)
  link_design $env(TOP)
} else {
  link_design $partition
}
set copies [get_cells -quiet -filter "ref_name == $partition" *]
set copy_names [lmap copy $copies {get_full_name $copy}]
puts "figure copies [llength $copies]"
foreach name $copy_names {
  puts "copy $name"
}
puts "figure cells [llength [get_cells -hierarchical *]]"

# parasitics, the partition's for each copy
proc read_parasitics {} {
  global env copies
  if {$env(TOP_NETLIST) ne ""} {
    read_spef $env(TOP_SPEF)
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $env(PARTITION_SPEF)
    }
  } else {
    read_spef $env(PARTITION_SPEF)
  }
}

if {$env(PARTITION_SPEF) ne ""} {
  read_parasitics
  report_parasitic_annotation -report_unannotated > $reports/annotation.txt

  # a driver without parasitics counts only when its net has a load
  set stream [open $reports/annotation.txt]
  set unannotated 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      }
      # an output without a net (a clock tree's dummy load) drives nothing
      if {![llength $net] || $net eq "NULL"} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        puts "unannotated $name"
        incr unannotated
      }
    }
  }
  close $stream
  puts "figure unannotated_drivers $unannotated"
}

# constraints, with port budgets from the mean clock arrival once a tree is built
if {$env(IDEAL_CLOCKS) eq "0"} {
  set clock_tree_built 1
}
read_sdc $env(SDC)
if {$env(IDEAL_CLOCKS) eq "0"} {
  set_propagated_clock [all_clocks]
}

# clock gates held open by their test input
# A gate passes its clock while SE is 1, whatever ENA is, but OpenSTA's
# constant propagation reads ENA alone. Where ENA is 0 and SE is 1 (scan_en
# in shift, with the enable tied), ENA is set to 1, so that the registers
# behind the gate are timed as they run.
set opened {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set test [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  if {[sta::pin_sim_logic_value $test] eq "1" && [sta::pin_sim_logic_value $enable] eq "0"} {
    lappend opened $enable
  }
}
if {[llength $opened]} {
  set_case_analysis 1 $opened
}
puts "figure opened_gates [llength $opened]"

# The SDC's set_load on the ports is timed wrongly until the SPEF is read again.
if {$env(PARTITION_SPEF) ne ""} {
  read_parasitics
}

# The SRAMs have a typical view only. The partition's SDC derates them by 10%,
# and the top's has no SRAM of its own to name, so the flat run sets it here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# slack of the whole design
foreach {check delay} {setup max hold min} {
  puts "figure ${check}_wns [sta::format_time [sta::worst_slack_cmd $delay] 1]"
  puts "figure ${check}_tns [sta::format_time [sta::total_negative_slack_cmd $delay] 1]"
  report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/${check}_paths.txt
}

# paths between levels, through the copies' pins
set inputs {}
set outputs {}
foreach pin [get_pins -quiet -of_objects $copies] {
  if {[get_property $pin direction] eq "input"} {
    if {![string match */clk_core [get_full_name $pin]]} {
      lappend inputs $pin
    }
  } else {
    lappend outputs $pin
  }
}
puts "figure boundary_pins [expr {[llength $inputs] + [llength $outputs]}]"
foreach {check delay} {setup max hold min} {
  foreach {side pins} [list into $inputs out_of $outputs] {
    if {![llength $pins]} continue
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts "figure ${check}_${side}_wns [get_property $path slack]"
      puts "figure ${check}_${side}_path [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
    report_checks -through $pins -path_delay $delay -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $reports/${check}_${side}_paths.txt
  }
}

# clock arrival at every register clock pin, flops and SRAMs apart, with the pin's constant value if any
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "sram" : "flop"}]
    set level top
    if {$env(TOP_NETLIST) eq "" || [lindex [split [get_full_name $cell] /] 0] in $copy_names} {
      set level partition
    }
    puts "latency $name $level $kind [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [sta::pin_sim_logic_value $pin] [get_full_name $pin]"
  }
}
puts "figure done 1"
