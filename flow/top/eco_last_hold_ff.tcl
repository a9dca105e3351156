# second round: hold repair of the routed top at the FF corner in the func mode (flow/top/eco_hold.tcl)
set eco_stage 13_eco_last_hold_ff
set eco_source 13_eco_last_setup
set eco_corner FF
set eco_mode func
set eco_guard_stage 13_eco_last_setup
source flow/top/eco_hold.tcl
