source flow/top/common.tcl
source flow/top/eco_common.tcl
load_stage_corner 13_eco_finish SS

# Verilog keeps nets and instances in one name space, and the clock stages
# name each tree buffer's and gate copy's output net after the cell
# (clock_tree.tcl, clock_balance.tcl), so the netlist was not legal Verilog
# (Yosys: "Cannot add cell ... a signal with the same name"). The detailed
# route stage gives every such net the suffix _net; nets that the ECO stages
# added are separated here.
separate_net_names

# database, DEF and netlist, written before any extraction
global_connect
check_supplies
write_def $out/14_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/14_final.v
finish_stage 14_final
write_db $out/6_final.odb
