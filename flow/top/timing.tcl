source flow/top/common.tcl
load_stage_corner 9_clock_balance SS

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree has parasitics.
read_constraints func

# the trees stay as built and padded
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# divided clock's source path
# The divider register sits at the tree's root, and the nets from it to the
# clock mux also feed registers at the core latency (the phase registers,
# the divider's own input and the next scan flop), whose hold needs about
# 550 ps of delay. Hold repair put 25 buffers on the shared net and so made
# the control clock 700 ps late. Those loads move behind a buffer of their
# own, and the path to the mux is left as it is.
set path_pins {}
set path_nets {}
# The divided clock enters the mux wrapper's and-or cell on A1 (clk0).
set pin [get_pins -of_objects [get_cells -of_objects [get_pins $ctrl_clock_pin]] -filter "name==A1"]
while {1} {
  lappend path_pins [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  lappend path_nets $net
  set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  if {[llength [get_pins -of_objects $cell -filter "name==CLK"]]} {
    break
  }
  set pin [get_pins -of_objects $cell -filter "direction==input"]
  if {[llength $pin] != 1} {
    error "divided clock: [get_full_name $cell] on the way to the clock mux has [llength $pin] inputs"
  }
}
set split 0
foreach net $path_nets {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_full_name $pin] ni $path_pins} {
      lappend loads $pin
    }
  }
  if {[llength $loads]} {
    insert_buffer -buffer_cell $pad_buffer -net $net -load_pins $loads \
      -buffer_name divided_clock_split_$split -net_name divided_clock_data_$split
    incr split
  }
  set_dont_touch $net
  puts "divided clock: [get_full_name $net] kept, [llength $loads] loads split off"
}

# setup and hold at the slow corner
# The joins' enable trees are dont_touch (flow/top/join_enables.py), and the
# resizer's pin swap and gate cloning disconnect pins of such a net without
# checking (ODB-0372 stopped this stage), so both moves are left out.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -verbose
# hold delay cells
# Each crossing from the control clock took a chain of up to 12 BUFx2,
# over 1,100 of them in the west 100 um of the control registers' row
# channel, where the global route overflowed. An HB4xp67 gives 2.6 times
# the delay of a BUFx2 for 1.4 times its area.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_hold 10_timing

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slacks 10_timing SS
write_setup_guard $out/10_timing.setup_guard.txt
finish_stage 10_timing
