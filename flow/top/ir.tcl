source flow/top/common.tcl
set stage $::env(STAGE)
read_db $out/$stage.odb

# typical corner, as for the sign-off power
foreach vt $vt_list {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib]] 0]
  }
}
foreach file [lsort [glob $kit/lib/NLDM/fakeram*.lib]] {
  read_liberty $file
}
read_liberty $abstract_dir/${partition}_TT.lib
setup_tools
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partitions: their SRAMs at the specification's estimates, and their logic
# The partition's view carries no power, so each instance is given its SRAMs
# and the logic power that the settings take from the partition's own run.
set block [ord::get_db_block]
set partition_mw [expr {$partition_large_srams * $large_sram_mw + $partition_small_srams * $small_sram_mw + $partition_logic_mw}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}]
  }
}
set supply [expr {$ir_supply_mv / 1000.0}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# each net fed at its bump sites
# Each site feeds its strap over its share of the pad's length. The grid's
# own M9 pins would feed the whole strap, so they become plain wires.
set unit [$block getDbUnitsPerMicron]
set sites {}
set stream [open $reports/bump_sites.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] net_name layer x y
  dict lappend sites $net_name [list $layer $x $y]
}
close $stream
set file $reports/$stage.ir.txt
set report [open $file w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set half_width [expr {round($m9_width * $unit / 2)}]
  set half_length [expr {round($bump_pad / $bump_points * $unit / 2)}]
  foreach site [dict get $sites $net_name] {
    lassign $site layer x y
    set x [expr {round($x * $unit)}]
    set y [expr {round($y * $unit)}]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x - $half_width}] [expr {$y - $half_length}] \
      [expr {$x + $half_width}] [expr {$y + $half_length}]
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net_name -voltage_file $reports/$stage.ir.$net_name.csv

  # worst drop at an instance
  set worst 0.0
  set where ""
  set csv [open $reports/$stage.ir.$net_name.csv]
  set header [lmap field [split [gets $csv] ,] {string trim $field}]
  set column [lsearch $header Voltage]
  if {$column < 0} {
    error "no Voltage column in $reports/$stage.ir.$net_name.csv"
  }
  set rows 0
  while {[gets $csv line] >= 0} {
    set fields [lmap field [split $line ,] {string trim $field}]
    set volts [lindex $fields $column]
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [lindex $fields 0]
    }
    incr rows
  }
  if {!$rows} {
    error "analyze_power_grid wrote no voltages for $net_name"
  }
  close $csv
  puts $report [format "%s worst_drop_mv %.2f drop_pct %.2f at %s (%d source points, %.1f mW a partition)" $net_name \
    [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $where [llength [dict get $sites $net_name]] $partition_mw]
}
close $report
puts [exec cat $file]
