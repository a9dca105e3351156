# slow and fast corners in one session, for hold repair at both
# The kit ships two releases of the fast SIMPLE library; the stock flow reads
# the older one.
proc read_timing_corners {} {
  global kit vt_list
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_list {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib]] 0]
      }
    }
    foreach file [lsort [glob $kit/lib/NLDM/fakeram*.lib]] {
      read_liberty -corner $corner $file
    }
  }
}

proc load_stage_corners {name} {
  global out min_layer max_layer
  read_db $out/$name.odb
  read_timing_corners
  setup_tools
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
}


# worst setup and hold slack of each corner, for the stage report
proc report_slacks {name} {
  global reports
  set stream [open $reports/$name.slacks.txt w]
  foreach corner {slow fast} {
    puts $stream [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  puts $stream [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $stream
  puts [exec cat $reports/$name.slacks.txt]
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$name.hold_paths.txt
}
