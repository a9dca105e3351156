source flow/top/common.tcl
load_stage 5_global_place

# Tie cells next to the partition pins that they hold
# A tie cell for a partition's unused inputs belongs to no unit of the
# placement, and one run left such cells across the die from their pins
# (600 um nets in a trial global route). Each tie whose loads are pins of
# one partition edge goes beside them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($partition_halo * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^TIE(HI|LO)} [$master getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} continue
  set sides {}
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    if {![[$load getMaster] isBlock]} {
      set sides {}
      break
    }
    set box [$load getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {abs($x - [$box xMin]) < $dbu} {
      lappend sides [list W [expr {[$box xMin] - $halo - [$master getWidth]}] $y]
    } elseif {abs($x - [$box xMax]) < $dbu} {
      lappend sides [list E [expr {[$box xMax] + $halo}] $y]
    } elseif {abs($y - [$box yMax]) < $dbu} {
      lappend sides [list N $x [expr {[$box yMax] + $halo}]]
    } elseif {abs($y - [$box yMin]) < $dbu} {
      lappend sides [list S $x [expr {[$box yMin] - $halo - [$master getHeight]}]]
    } else {
      set sides {}
      break
    }
  }
  if {![llength $sides] || [llength [lsort -unique [lmap side $sides {lindex $side 0}]]] != 1} continue
  set x [expr {round([tcl::mathop::+ {*}[lmap side $sides {lindex $side 1}]] / double([llength $sides]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap side $sides {lindex $side 2}]] / double([llength $sides]))}]
  $inst setLocation $x $y
  incr moved
}
puts "ties: $moved tie cells moved beside their partition pins"
estimate_parasitics -placement

# The scan enable and the test mode are constants in both modes' case
# analysis, so buffer_ports would skip them and repair would leave the scan
# enable's 6,150 SE pins of the top's own registers on the port: sign-off
# read 701 ns of slew there on the fifth pass. They are buffered here like
# any other net, as in the partition's repair stage.
set held_ports [get_ports {scan_en test_mode}]
unset_case_analysis $held_ports

# a buffer at every port, so the outside sees one known pin; the fifth pass
# had none, and 236 inputs met logic directly
buffer_ports -inputs -outputs

# slew, capacitance and fanout, and repeaters on long wires
# The placement estimate runs straight across the partitions, while the
# global route takes the channels or M7 over them. Without a length bound,
# a scan input's port buffer drove 250 um to a partition in the north row
# and a clock gate's enable crossed 330 um, each read only at the global
# route. With repeaters every 150 um, that stage's failing endpoints fell
# from -4,374 to -504 ps of TNS.
repair_design -max_wire_length 150 -verbose

set_case_analysis 0 $held_ports

estimate_parasitics -placement
finish_stage 6_repair
