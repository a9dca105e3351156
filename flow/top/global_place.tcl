source flow/top/common.tcl
load_stage 4_scan

# timing-driven global placement
global_placement -timing_driven -density $place_density

# clocking at the southwest corner
# The divider and its bypass mux are moved beside the clock port, so that
# the control clock starts where the core clock enters. Detailed placement
# legalizes them there. Fixing them before global placement instead crashes
# its timing-driven rebuffering.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set x [expr {round($clocking_x * $unit)}]
set y [expr {round($clocking_y * $unit)}]
set clocking 0
foreach inst [$block getInsts] {
  if {![string match u_clock_control.* [$inst getName]]} continue
  $inst setLocation $x $y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  incr clocking
}
if {!$clocking} {
  error "no clocking cell to move to the southwest corner"
}
puts "clocking: $clocking cells moved to the southwest corner"

estimate_parasitics -placement
finish_stage 5_global_place
