source flow/common.tcl
load_stage 5_global_place
estimate_parasitics -placement

# The scan enable is a constant in both modes' case analysis, so repair would
# leave its 7,200 loads on the port. It is buffered here like any other net.
unset_case_analysis [get_ports scan_en]

# a buffer at every port, so the outside sees one known pin
buffer_ports -inputs -outputs

# slew, capacitance and fanout
repair_design -max_wire_length 100 -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
finish_stage 6_repair
