# Verilog and SPEF keep nets and instances in one name space, and the clock
# stages name each tree buffer's and gate copy's output net after the cell
# (clock_tree.tcl, clock_balance.tcl). The SPEF reader then took the
# extracted nodes of such a net (clock_pad_528:8) for pins of the instance
# and dropped them (STA-1652), so every net that shares its name with an
# instance takes the suffix _net before the first extraction, as the final
# stage does for the netlist.
proc separate_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      error "eco: $new_name is taken, so the net $name keeps its instance's name"
    }
    $net rename $new_name
    incr renamed
  }
  puts "eco: $renamed nets renamed apart from instances"
}
