# ECO, first step: the clock leaves over the slew limit, on the routed
# third pass (flow/eco.tcl)
set eco_step clock
set eco_source 11_detail_route
set eco_stage 12_eco_clock
source flow/eco.tcl
