source flow/top/common.tcl
load_stage_corner 13_detail_route SS

# Verilog keeps nets and instances in one name space, and the clock stages
# name each tree buffer's and gate copy's output net after the cell
# (clock_tree.tcl, clock_balance.tcl), so the netlist was not legal Verilog
# (Yosys: "Cannot add cell ... a signal with the same name"). Every net that
# shares its name with an instance takes the suffix _net.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    error "final: $new_name is taken, so the net $name keeps its instance's name"
  }
  $net rename $new_name
  incr renamed
}
puts "nets renamed apart from instances: $renamed"

# database, DEF and netlist, written before any extraction
global_connect
check_supplies
write_def $out/14_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/14_final.v
finish_stage 14_final
write_db $out/6_final.odb
