source flow/common.tcl
set corner $::env(CORNER)
set abstract $out/abstract
file mkdir $abstract
read_db $out/$::env(SOURCE).odb

# physical view
if {$corner eq "LEF"} {
  source flow/open_abstract.tcl
  write_open_abstract $abstract/$design.covered.lef $abstract/$design.lef
  puts "abstract: $abstract/$design.lef"
  exit
}

# one corner in this session
# The kit ships two releases of the fast SIMPLE library; the stock flow reads
# the older one.
foreach vt $vt_list {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib]] 0]
  }
}
foreach file [lsort [glob $kit/lib/NLDM/fakeram*.lib]] {
  read_liberty $file
}
setup_tools

# The model would count the clock port's driving cell into every arc, so
# the clock port keeps an ideal edge.
rename set_driving_cell set_driving_cell_on_every_port
proc set_driving_cell {args} {
  global clock_port
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne $clock_port} {
      lappend kept $port
    }
  }
  set_driving_cell_on_every_port {*}[lrange $args 0 end-1] $kept
}
# After the tree, the clock is propagated and the port budgets count from
# its mean arrival, so the arcs carry the partition's insertion delay.
# A routed source is known by its wires, not by a DEF beside it: a copy of
# the final database without its DEF once gave an SS view on placement
# estimates and an ideal clock.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[string match *final* $::env(SOURCE)] && !$routed} {
  error "abstract: $::env(SOURCE) holds no routed wires"
}
set ::clock_tree_built $routed
read_constraints func
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules

  # The extraction stays in the database until the timer reads it back; the
  # first routed views, written without this, carried 165 ps of insertion
  # where sign-off measured 299 ps.
  set spef [file join $abstract $corner.spef]
  write_spef $spef
  read_spef $spef

  # The model's arcs count only an ideal clock's latency; a propagated
  # tree's goes into the clock-tree-path attributes, which path timing at the
  # top ignores. So the clock becomes ideal with the registers' mean insertion
  # delay of this corner, the figure the top's trunk balances against.
  set insertion [mean_clock_arrival clk_core]
  unset_propagated_clock [all_clocks]
  set_clock_latency $insertion [get_clocks clk_core]
  puts [format "abstract: clk_core insertion %.1f ps at %s" $insertion $corner]
} else {
  # The clock stays ideal with no latency, so the arcs carry no insertion
  # delay, and the top reads that figure here.
  estimate_parasitics -placement
  puts "abstract: clk_core insertion 0.0 ps at $corner, an ideal clock on placement estimates"
}

write_timing_model -library_name ${design}_$corner -cell_name $design $abstract/${design}_$corner.lib
puts "abstract: $abstract/${design}_$corner.lib"
