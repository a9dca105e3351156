source flow/top/common.tcl
load_stage_corner 13_detail_route SS

# database, DEF and netlist, written before any extraction
global_connect
check_supplies
write_def $out/14_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/14_final.v
finish_stage 14_final
write_db $out/6_final.odb
