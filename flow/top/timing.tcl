source flow/top/common.tcl
load_stage_corner 9_clock_balance SS

# The chains' shift paths take hold repair in the same pass as the
# functional ones, so the scan enable is left free here. The shift mode's own
# SDC is timed at sign-off.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree has parasitics.
read_constraints func
unset_case_analysis [get_ports scan_en]

# the trees stay as built and padded
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# setup and hold at the slow corner
repair_design
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slacks 10_timing SS
finish_stage 10_timing
