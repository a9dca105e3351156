source flow/top/common.tcl

# netlist
read_physical
read_timing
read_verilog $out/1_synth.v
link_design $design
setup_tools
connect_supplies

# shift mode checked alone
if {$::env(MODE) ne "func"} {
  read_constraints $::env(MODE)
  check_constraints
  puts "constraints of mode $::env(MODE) are clean"
  exit
}

read_constraints func
finish_stage 1_synth
