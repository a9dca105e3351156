# Route of what the ECO route stage left: every signal net without wires,
# and the nets of its last routing violations.
# On the build of b604840 sign-off found 806 nets of the final database
# without parasitics: each had lost its wires in the clock or hold stages
# after the detailed route (eco_clock.tcl, eco_hold.tcl), which run in
# sessions of their own. The ECO route stage's incremental global route
# gives new guides only to the nets that change in its own session, and
# the detailed route left the others without wires. Here each such net is
# made again after the incremental route has started, which marks it for
# the router, so that it gets guides and wires.
source flow/top/common.tcl
source flow/top/eco_common.tcl
set eco_stage 13_eco_finish
load_stage_corner 13_eco_route SS
read_constraints func
set block [ord::get_db_block]

# nets that the ECO route's report names (the procedure of eco_route.tcl)
proc report_nets {file} {
  set block [ord::get_db_block]
  if {![file exists $file]} {
    error "eco: the ECO route's report $file is missing"
  }
  set stream [open $file]
  set names {}
  foreach line [split [read $stream] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $stream
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the ECO route's report names $name, which is no net of the design"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# the global route settings of the ECO route stage
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_layer 0.10
set partition_master [[ord::get_db] findMaster $partition]
$partition_master setType CORE
global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
$partition_master setType BLOCK

set violating [report_nets $reports/13_eco_route.drc.rpt]
foreach net $violating {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The router's incremental update takes a net again only when it is new
# or its pins have moved, so each net without wires is destroyed and made
# again under its own name, on the same pins.
set marked 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} continue
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {[llength $iterms] + [llength $bterms] < 2} continue
  set name [$net getName]
  set type [$net getSigType]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  $net setDoNotTouch $held
  incr marked
}
puts "eco: [llength $violating] nets of the ECO route's violations lose their wires; $marked nets without wires marked for the router"

$partition_master setType CORE
global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/$eco_stage.incremental.rpt -verbose
$partition_master setType BLOCK

# fourteen threads, pinned, as in the ECO route stage; twelve rounds, since
# that stage's count changed by less than a tenth after its eleventh
set_thread_count 14
detailed_route -output_drc $reports/$eco_stage.drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 12 -verbose 1
set_thread_count 4

set left 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr left
  }
}
puts "eco: $left signal nets without wires after the route"

finish_stage $eco_stage
extract_routed_parasitics $eco_stage.after
read_constraints func
eco_report $eco_stage routed SS
report_corner_slacks $eco_stage SS
