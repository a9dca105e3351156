source flow/common.tcl
load_stage 12_eco_check

# database, DEF and netlist, written before any extraction
global_connect
check_supplies
write_def $out/13_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/13_final.v
finish_stage 13_final
