# slow and fast corners in one session, for hold repair at both
# The kit ships two releases of the fast SIMPLE library; the stock flow reads
# the older one.
proc read_timing_corners {{corners {slow SS fast FF}}} {
  global kit vt_list
  define_corners {*}[dict keys $corners]
  foreach {corner tag} $corners {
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

proc load_stage_corners {name {corners {slow SS fast FF}}} {
  global out min_layer max_layer
  read_db $out/$name.odb
  read_timing_corners $corners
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

# Hold in both modes at once. Sign-off gives the inputs a minimum delay of 0
# in the shift mode (30 ps in the functional one), and 21 inputs missed hold
# there by up to 10.1 ps at FF, since their first register's leaf arrives
# after the clock's mean. A hold repair inside this proc sees the shift
# mode's minimum on every input, which its functional budget only relaxes;
# the functional constraints are read again after it.
proc repair_hold_both_modes {args} {
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -min 0 [get_ports {in_* pass_in_* relay_in_data* relay_in_valid relay_in_last relay_in_user* out_ready relay_out_ready tbl_req tbl_write tbl_sel* tbl_addr* tbl_wdata* cfg_strobe cfg_bank cfg_state* cfg_symbol* rst_n scan_in*}]
  repair_timing -hold {*}$args
  read_constraints func
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}
