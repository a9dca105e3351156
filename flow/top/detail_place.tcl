source flow/top/common.tcl
load_stage 6_repair

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
finish_stage 7_detail_place
