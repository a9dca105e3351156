source flow/common.tcl
load_stage 6_repair

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
finish_stage 7_detail_place
