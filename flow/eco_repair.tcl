# ECO, second step: signal slew, hold and setup on the extracted wires of the
# clock step's route (flow/eco.tcl)
set eco_step repair
set eco_source 12_eco_clock
set eco_stage 12_eco
source flow/eco.tcl
