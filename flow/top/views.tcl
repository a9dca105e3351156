source flow/top/common.tcl
set view $::env(VIEW)
set views $out/views
file mkdir $views
read_db $out/14_final.odb

# physical view
if {$view eq "LEF"} {
  source flow/open_abstract.tcl
  write_open_abstract $views/$design.covered.lef $views/$design.lef
  puts "view: $views/$design.lef"
  exit
}

# parasitics, one rule set for every corner
if {$view eq "SPEF"} {
  read_timing
  setup_tools
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $views/$design.spef
  puts "view: $views/$design.spef"
  exit
}

# one corner in this session, with the partition's view of the same corner
foreach vt $vt_list {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${view}_nldm_*.lib]] 0]
  }
}
foreach file [lsort [glob $kit/lib/NLDM/fakeram*.lib]] {
  read_liberty $file
}
read_liberty $abstract_dir/${partition}_$view.lib
setup_tools
read_spef $views/$design.spef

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
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

if {$view eq "SS"} {
  write_sdc -no_timestamp $views/$design.func.sdc
  puts "view: $views/$design.func.sdc"
}
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
puts "view: $views/${design}_$view.lib"
