source flow/common.tcl
load_stage 4_scan

# timing-driven global placement
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
finish_stage 5_global_place
