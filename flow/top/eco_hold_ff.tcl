# hold repair of the routed top at the FF corner in the func mode (flow/top/eco_hold.tcl)
set eco_stage 13_eco_hold_ff
set eco_source 13_eco_clock
set eco_corner FF
set eco_mode func
source flow/top/eco_hold.tcl
