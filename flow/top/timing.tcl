source flow/top/common.tcl
load_stage_corner 9_clock_balance SS

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree has parasitics.
read_constraints func

# the trees stay as built and padded
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# setup and hold at the slow corner
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -skip_last_gasp -verbose
repair_hold 10_timing

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slacks 10_timing SS
finish_stage 10_timing
