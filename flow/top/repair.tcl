source flow/top/common.tcl
load_stage 5_global_place
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design -verbose

estimate_parasitics -placement
finish_stage 6_repair
