# The ECO's last step, on the routed wires as they stand: setup by
# threshold-voltage swap alone (flow/vt_swap.tcl), judged on the SPEF that a
# session of its own extracted from the ECO's database (flow/spef.tcl). The
# swap changes no wire, so its figure is the routed one; the step stops if
# any cell moved, took another footprint or was added, or any net lost its
# wires. Then what the ECO's route left: the
# nets at its remaining violations are listed, and any unrouted net stops
# the flow.
source flow/common.tcl
source flow/corners.tcl
source flow/route_layers.tcl
source flow/vt_swap.tcl

load_stage_corners 12_eco_second {slow SS typ TT fast FF}
unset_case_analysis [get_ports scan_en]
define_process_corner -ext_model_index 0 X
foreach corner {slow typ fast} {
  read_spef -corner $corner $out/12_eco_second.spef
}
report_slacks 12_eco_check.before

set block [ord::get_db_block]
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]]
  }
  return $state
}
set before [cell_state]

# Worst hold at each corner over both modes, and the endpoints below zero
# (sign-off reads hold at SS, TT and FF in each mode): the
# shift mode's zero input delay on the inputs that repair_hold_both_modes
# names (flow/corners.tcl, which the route stages' stamps cover, so the
# list is repeated here rather than moved).
proc shift_input_minimum {} {
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -min 0 [get_ports {in_* pass_in_* relay_in_data* relay_in_valid relay_in_last relay_in_user* out_ready relay_out_ready tbl_req tbl_write tbl_sel* tbl_addr* tbl_wdata* cfg_strobe cfg_bank cfg_state* cfg_symbol* rst_n scan_in*}]
}
proc functional_constraints {} {
  read_constraints func
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}
proc report_hold_both_modes {name} {
  global reports
  shift_input_minimum
  set stream [open $reports/$name.txt w]
  foreach corner {slow typ fast} {
    puts $stream [format "%s hold_wns_ps %.1f (both modes)" $corner [sta::worst_slack -corner $corner -min]]
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
      puts $stream [format "%7.1f %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
  }
  close $stream
  puts [exec cat $reports/$name.txt]
  functional_constraints
}

# Hold cells may go a threshold voltage faster as well, where hold through
# them stays at least hold_guard ps at every corner in both modes (the
# shift mode's input minimum is in force during the swap, which reads
# setup alone). On the fourth pass a hold cell that the first round put at
# a relay input (HB3xp67, +100.4 ps of hold at FF in the shift mode) cost
# that input 167.6 ps of setup at SS; as SLVT it read +46.1 ps of setup and
# +81.7 ps of hold at FF.
set hold_guard 10
rename swap_allowed swap_allowed_by_kind
proc swap_allowed {inst} {
  global hold_guard
  set master [$inst getMaster]
  if {![string match HB* [$master getName]] || [$master isBlock]} {
    return [swap_allowed_by_kind $inst]
  }
  set next [faster_master [$master getName]]
  if {$next eq ""} {
    return 0
  }
  set cell [get_cells [$inst getName]]
  replace_cell $cell $next
  set worst inf
  foreach corner {slow typ fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -through [get_pins [$inst getName]/Y]] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  replace_cell $cell [$master getName]
  return [expr {$worst >= $hold_guard}]
}

# The margin covers the change from this extraction to sign-off's; on the
# third pass the two gave the same slack to 0.1 ps. A swap marks its nets
# for the global router, which has to be started for them (without it the
# first swap stopped with a segmentation fault in GlobalRouter::addDirtyNet);
# its incremental route is never ended, so no wire or guide changes.
set_route_adjustments
global_route -start_incremental -allow_congestion -congestion_iterations 12
shift_input_minimum
swap_for_setup 10 400
functional_constraints

set after [cell_state]
if {[dict size $before] != [dict size $after]} {
  error "eco check: the swap changed the number of cells ([dict size $before] to [dict size $after])"
}
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    error "eco check: $name moved or took another footprint in the swap: $state to [expr {[dict exists $after $name] ? [dict get $after $name] : {nothing}}]"
  }
}
report_slacks 12_eco_check.swapped
check_vt

# hold in the shift mode as well, on the same wires
report_hold_both_modes 12_eco_check.hold

set stream [open $reports/12_eco_second.drc.rpt]
set report [read $stream]
close $stream

# nets at the remaining violations
set nets [dict create]
foreach line [split $report \n] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set name [string map {\\ {}} $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco check: net $name of the router's report is not in the database"
    }
    dict set nets $name $net
  }
}
set violations [regexp -all {violation type:} $report]
puts "eco check: $violations violations, [dict size $nets] nets at them"

if {$violations} {
  puts "eco check: nets at the router's remaining violations: [dict keys $nets]"
}

# every net with two pins or more is routed
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco check: [llength $unrouted] nets are not routed: [lrange $unrouted 0 19]"
}

set_case_analysis 0 [get_ports scan_en]
finish_stage 12_eco_check
