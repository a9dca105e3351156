# second round: route of what eco_last_route.tcl left in violation or without wires (flow/top/eco_finish.tcl)
set eco_stage 13_eco_last_finish
set eco_source 13_eco_last_route
source flow/top/eco_finish.tcl
