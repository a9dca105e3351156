Runs
====

One row for each run that decided something. Timing is at SS (0.63 V,
100 C) with 5% OCV, 10% on the typical-only SRAMs, 30 ps setup uncertainty,
scan flops and clock gates in. Up to detailed placement the clocks are ideal;
after the tree they are propagated and hold is read at FF. Every slack in the
flow's own rows rests on wires estimated from placement or global routing and
on the typical-only SRAM model, so it is an estimate. Overflow is the global
router's total, DRC the detailed router's count.

Area gives sign-off's cell area (``cell_area_um2`` in runs/signoff.csv,
standard cells without macros) and the die outline, where sign-off or a run
record gives them. The first synthesis's area includes the eleven macros.
Rows of the top's own global route give the stage report's
``cell_area_um2``, the top's own standard cells without the partitions. A
blank cell, in this column or another, means that no record gives the
figure, not that it is zero.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - first synthesis, L = 6 to 10
     - partition
     - fc7d4d1
     - synthesis
     - 
     - 
     - not run
     - not run
     - not run
     - 43,151 to 47,762
     - 12,817 to 13,338 um2 of cells and macros
     - First synthesis and the beam lane count
   * - first placement, L = 8
     - partition
     - fc7d4d1
     - detailed placement
     - -61.4
     - -7,694
     - not run
     - not run
     - not run
     - 51,168
     - 
     - Partition placement at 943 ps
   * - L = 6, slice select from its skid flag
     - partition
     - 7ec8f1f
     - detailed placement
     - -25.6
     - -257.5
     - not run
     - not run
     - not run
     - 49,995
     - 
     - Partition placement at 943 ps
   * - ready budgets 400 / 700 ps
     - partition
     - 7ec8f1f with the budgets of bc3a3c9
     - detailed placement
     - -21.3
     - -54.3
     - not run
     - not run
     - not run
     - 49,998
     - 
     - Partition placement at 943 ps
   * - drop markers, floorplan at 53% with halos
     - partition
     - c20128f
     - detailed placement
     - +21.2
     - 0
     - not run
     - not run
     - not run
     - 49,420
     - 
     - Partition placement at 943 ps
   * - first top placement
     - top
     - 028169a
     - detailed placement
     - -212.8
     - -5,509
     - not run
     - not run
     - not run
     - 22,321
     - 
     - Top placement at 943 ps
   * - top on the partition of c20128f
     - top
     - c20128f
     - detailed placement
     - -194.6
     - -4,253
     - not run
     - not run
     - not run
     - 22,337
     - die 602.2 x 308.9 um
     - Top placement at 943 ps
   * - clock tree, LVT buffers, HB1 to HB4 for hold
     - partition
     - 209aac1 (scripts as they stood then)
     - timing repair
     - -70.2
     - -470.1
     - -18.3 (FF)
     - not run
     - not run
     - 48,021
     - 
     - Partition from scan to routing
   * - SLVT tree and clock gates, chains by clock leaf
     - partition
     - 209aac1 (scripts as they stood then)
     - timing repair
     - -19.8
     - -28.6
     - -2.1 (FF)
     - 2 after 30 rounds (no repair saved)
     - not run
     - 45,679
     - 
     - Partition from scan to routing
   * - read-side density cap, port buffers, buffered scan enable
     - partition
     - 209aac1
     - global route
     - -192.6
     - 
     - -60.8 (FF)
     - 462
     - see record
     - 47,152
     - 
     - Partition from scan to routing
   * - top grid, scan and trunk, RTL before the join slices
     - top
     - dd7d104 (RTL of its first half)
     - clock tree
     - -140.4 (placed)
     - 
     - not run
     - not run
     - not run
     - 
     - 
     - Top power grid, scan and clock trunk
   * - routed partition, sign-off by groups
     - partition
     - 818b129
     - detailed route, GDS
     - -194.8 (extracted)
     - 
     - -54.9 (FF, extracted)
     - 462
     - 0
     - 47,152
     - 
     - Partition from scan to routing
   * - new synthesis, port clock balance, tree buffers moved
     - partition
     - d74388a
     - global route
     - -301.3 (-138.2 placed)
     - 
     - -88.3 (FF)
     - 438
     - not run
     - 47,651
     - die 288.1 x 69.1 um
     - Partition, second pass to routing
   * - second pass routed, full sign-off run
     - partition
     - 66c4cdd (record 213d1fd)
     - detailed route, GDS, sign-off (SIGNOFF OPEN)
     - -328.7 (routed and extracted, signoff)
     - 
     - -85.5 (FF, signoff)
     - 438
     - 2
     - 
     - cells 6,814.8 um2, die 19,916.5 um2 (288.1 x 69.1 um)
     - Status of both levels after the top's fifth pass
   * - own flops cut to 6,133, joins off the clock gates
     - top
     - e79d0eb
     - global route (stopped)
     - -1,584.4 (placed, after hold repair)
     - -3,237,753
     - -42.2 (FF, before the shift stage)
     - 1,807,211
     - not run
     - 49,127
     - 
     - Top, scan capacity and second pass to global routing
   * - units placed by channel, ties at their pins, M6 estimate
     - top
     - 75e5c65
     - global route (detailed route not started)
     - -174.0 (placed, after timing repair)
     - -50,397
     - -87.5 (FF, after hold repair)
     - 245,109
     - not run
     - 43,032
     - die 607.4 x 308.9 um
     - Top, placement by channel and global routing
   * - channels widened, partitions plain cells for the router, divided clock kept clear
     - top
     - 46e9693
     - global route (detailed route started)
     - -42.7 (placed, after timing repair); -455.6 (global route)
     - -18,311
     - +12.3 (FF, after hold repair)
     - 0
     - not finished
     - 40,426
     - die 611.3 x 329.4 um
     - Top, global route without overflow
   * - channel power stacks thinned, route at 12 threads, nets apart from cell names
     - top
     - c067453, 280fee6
     - GDS and sign-off (every check but drc in one run, drc in another)
     - -353.7 (routed and extracted, signoff)
     - -435,300
     - -40.5 (FF, signoff)
     - 0
     - 18
     - 40,426
     - die 611.3 x 329.4 um
     - Top, thinner channel power stacks and the detailed route
   * - whole sign-off run with --record, scan shift of every chain
     - top
     - 1b0ad24 (record 4c1667a)
     - sign-off, every check, both modes
     - -353.7 (routed and extracted, signoff)
     - -435,300
     - -40.5 (FF, signoff)
     - 0
     - 18
     - 40,426
     - cells 5,148.8 um2, die 201,356 um2 (611.3 x 329.4 um)
     - Top, whole sign-off run, scan shift and repair on routed wires
   * - repair on extracted routed wires, incremental detailed route (by hand)
     - top
     - b18a67a (stages of top-eco; the second variant by hand)
     - repair done, detailed route stopped (did not converge)
     - -28.0 (SS, repaired, new nets estimated)
     - -17,712
     - +2.6 (FF, extracted)
     - not judged
     - 202,010 at 10% of the first round
     - 42,653 after the FF hold repair
     - die 611.3 x 329.4 um
     - Top, whole sign-off run, scan shift and repair on routed wires
   * - ports buffered, rail end guard, repair on the global route's wires
     - top
     - b18a67a
     - global route and its hold stage (detailed route not started)
     - -318.9 (global route, after its repair)
     - -293,774
     - +14.5 (FF, global route, after 12_route_hold; -49.0 before)
     - 0, then 43 after 12_route_hold
     - not run
     - 44,960
     - die 611.3 x 329.4 um
     - Top, whole sign-off run, scan shift and repair on routed wires
   * - pass and relay registers held at their edge (trials, not kept)
     - partition
     - 4c1667a with uncommitted placement changes
     - global route (repair stopped)
     - -195.8 and -418.2 (global route, two trials)
     - 
     - -93.9 and -69.1 (FF, global route)
     - 489 and 3,013
     - not run
     - 48,395 and 50,506
     - die 288.1 x 69.1 um
     - Partition, third-pass trials at global route
   * - power and ir at the partitions' own power, flat timing with stopped registers listed
     - top
     - fifth pass; configuration 5dcd1e0, scripts cdbf9c0 and 2464851
     - sign-off power and ir; own flat timing and IR sum
     - -335.4 (flat, SS)
     - -408,442 (flat, SS)
     - -84.9 (FF, flat)
     - 0
     - 18
     - 40,426
     - die 611.3 x 329.4 um
     - Top power and IR at the partitions' own power, flat timing
   * - third pass, first try: fitted wires, feedthrough registers held, H-tree
     - partition
     - b0d00a1
     - global route (incremental route stopped, GRT-0232)
     - -195.7 (global route), -155.4 after its setup repair
     - -2,637 (during repair)
     - -15.4 (FF, global route)
     - 0
     - not run
     - 46,093 (placement)
     - cells 6,690.8 um2 (placement)
     - Partition, third pass
   * - relay slices' skid registers held too
     - partition
     - ab7285c
     - global route, two repair rounds
     - -122.5 before repair, -87.6 and -353.9 after rounds 1 and 2
     - -1,301 (round 1)
     - +2.1 and +14.6 (FF, after rounds 1 and 2)
     - 0
     - not run
     - 47,061
     - cells 6,764.7 um2
     - Partition, third pass
   * - timing-driven placement only, eight register columns
     - partition
     - 4916615
     - global route, two repair rounds; detailed route started
     - +10.6 placed, -75.5 before repair, +10.3 after
     - 0.0
     - +15.0 (FF, global route)
     - 3 before repair
     - 
     - 47,080
     - cells 6,766.2 um2, die 288.1 x 69.1 um
     - Partition, third pass
   * - third pass routed and extracted
     - partition
     - 4916615
     - detailed route; sign-off --only (parasitics, corners, slack, clocks, electrical, routing, antenna, placement)
     - -25.7 (func, SS, extracted)
     - -76.5 (5 endpoints)
     - met in func; -10.1 (FF, shift, 21 endpoints)
     - 
     - 0 (detailed router); routing check passes
     - 
     - cells 6,661.4 um2, die 19,917 um2
     - Partition, third pass
   * - scan ports below their chains' ends, joins' output register at the fh pins with planned enable trees
     - top
     - 19c819a (scan 6ca5ac9)
     - global route (hold stage and detailed route not run)
     - -124.9 (global route, after its repair)
     - -61,554
     - +15.0 (FF, 11_scan_hold)
     - 2, and 268 in the router's layer table
     - not run
     - 42,805
     - die 611.3 x 329.4 um
     - Top, scan ports at their chains and the joins' ready fan-out
   * - padding nets as signal nets, SDC read again at the global route, valid trees, leaves of 12 loads (run A)
     - top
     - uncommitted, on 07e56a1
     - global route
     - -163.9 (global route, after its repair)
     - -46,961
     - +16.7 (SS, global route)
     - 8, and 198 in the router's layer table
     - not run
     - 43,199
     - die 611.3 x 329.4 um
     - Top, overflow and the joins at the global route
   * - HB hold cells, padding chains in a line, join trees' leaves at their loads within 25 um (run D)
     - top
     - 8047e71
     - global route (detailed route not run)
     - -185.6 (global route, after its repair)
     - -15,392
     - -56.6 (SS, global route); +15.0 (FF, 12_route_hold)
     - 0, and 0 in the router's layer table
     - not run
     - 35,311
     - die 611.3 x 329.4 um
     - Top, overflow and the joins at the global route
   * - skid select trees, branch buffers on the join trees, table requests chained down their columns, hold at SS after the route's setup repair (run F)
     - top
     - 977c659
     - global route and its hold repair (detailed route not run)
     - -93.7 (global route, after its repair)
     - -10,824
     - +15.5 (SS, global route); +15.0 (FF, 12_route_hold), where setup at SS reads -262.8
     - 0, and 0 in the router's layer table
     - not run
     - 35,827
     - die 611.3 x 329.4 um
     - Top, overflow and the joins at the global route
   * - join tree root nets open to the route's setup repair (run H, from run F's 11_scan_hold)
     - top
     - 9e1da79
     - global route (detailed route not run)
     - -74.0 (global route, after its repair)
     - -14,374
     - +15.5 (SS, global route)
     - 0, and 0 in the router's layer table
     - not run
     - 35,917
     - die 611.3 x 329.4 um
     - Top, overflow and the joins at the global route
   * - ready logic held up to the first register during the route's FF hold repair (run H2, from run H's global route)
     - top
     - f55b03e
     - global route and its hold repair (detailed route not run)
     - -161.1 (SS, after 12_route_hold, fresh global route)
     - -68,955
     - +15.0 (FF, 12_route_hold); +7.9 (SS)
     - 0
     - not run
     - 36,759
     - die 611.3 x 329.4 um
     - Top, overflow and the joins at the global route
   * - join tree branches halfway along the root's wire (run I, from 5_global_place)
     - top
     - uncommitted, on f55b03e
     - global route (stopped at the start of 12_route_hold)
     - -103.4 (global route, after its repair)
     - -25,754
     - +15.3 (SS, global route)
     - 0
     - not run
     - 35,874
     - die 611.3 x 329.4 um
     - Top, overflow and the joins at the global route
   * - ready logic held wherever it reaches other than output registers during the route's FF hold repair (run J, from run H's global route)
     - top
     - uncommitted, on f55b03e
     - global route and its hold repair (detailed route not run)
     - -135.2 (SS, after 12_route_hold, fresh global route)
     - -47,104
     - +15.0 (FF, 12_route_hold); +20.1 (SS)
     - 0
     - not run
     - 36,229
     - die 611.3 x 329.4 um
     - Top, overflow and the joins at the global route
   * - J, and nets above 12 registers held too (run J2, from run H's global route)
     - top
     - 91aa0ca
     - global route and its hold repair (detailed route not run)
     - -166.7 (SS, after 12_route_hold, fresh global route)
     - -45,231
     - +15.0 (FF, 12_route_hold); +15.1 (SS)
     - 0
     - not run
     - 36,301
     - die 611.3 x 329.4 um
     - Top, overflow and the joins at the global route
   * - ECO on the routed third pass, second try: clock leaves sized and halved, slew, both modes' hold, setup, whole block routed again
     - partition
     - uncommitted, on 07e56a1
     - ECO stage and detailed route; sign-off --only (parasitics, corners, slack, clocks, electrical)
     - -10.5 (func, SS, extracted)
     - -12.5 (2 endpoints)
     - -1.2 (FF, both modes, 1 endpoint)
     - 
     - 0 (detailed router); one new leaf net unrouted
     - 87,230 with fill
     - die 19,917 um2
     - Partition, ECO on the routed third pass
   * - ECO, third try: margins, wires bounded at 80 um
     - partition
     - uncommitted, on 74f86c7
     - ECO stage, detailed route stopped in round 49 at 1 violation
     - +20.9 (repair's own view, before the route)
     - 
     - +10.0 (repair's own view)
     - 
     - 1, not cleared in 27 rounds
     - 
     - 
     - Partition, ECO on the routed third pass
   * - ECO, fourth try (committed stage), whole sign-off run
     - partition
     - 99a8a9a
     - ECO stage with whole-block route (30 rounds); signoff run, SIGNOFF FAIL
     - -19.9 (func, SS, extracted)
     - 
     - -44.5 (FF, 22 endpoints)
     - 
     - 1 (detailed router); 7,858 in sign-off's routing check
     - 
     - cells 6,793.3 um2, die 19,917 um2
     - Partition, ECO on the routed third pass
   * - clock leaf span of 25 um and a size floor for 45 ps of clock slew (trial, not kept)
     - partition
     - uncommitted, on 8bb3d1d
     - global route (stages 8 to 10 again)
     - -131.2 (pass_out paths through HB3 hold cells)
     - -391.0
     - -1.3 (FF)
     - 24
     - not run
     - 47,486
     - 
     - Partition, the ECO's route
   * - ECO run A: extraction fault removed, whole block routed again
     - partition
     - 5e5c8e2
     - ECO stage, detailed route of 30 rounds; database lost
     - -35.2 (SS, own extraction)
     - -172.4
     - -29.0 (FF, TNS -692.9)
     - 
     - 6 (detailed router)
     - 
     - 
     - Partition, the ECO's route
   * - ECO run B: only the changed nets routed again
     - partition
     - uncommitted, on 5e5c8e2
     - ECO stage, detailed route of 30 rounds
     - -42.3 (SS, own extraction)
     - -375.1
     - -37.2 (FF, TNS -1,198.6)
     - 
     - 4 (detailed router)
     - 
     - 
     - Partition, the ECO's route
   * - ECO clock step, then repair step (stopped)
     - partition
     - 59a68bd and 4241878
     - clock step routed (148 nets, 0 violations); repair step stopped in its route with DRT-1231, twice
     - -25.7 (SS, clock step's own extraction)
     - -76.5
     - -10.7 (FF, TNS -30.7)
     - 
     - 0 (detailed router, clock step)
     - 
     - 
     - Partition, the ECO's route
   * - ECO clock step on the third pass, whole sign-off run
     - partition
     - c9456fa (chain of 540f470)
     - final database and GDS; signoff run --record, SIGNOFF OPEN (slack, electrical)
     - -25.7 (func, SS, extracted)
     - 
     - -10.7 (FF)
     - 
     - 0 (sign-off's routing check)
     - 
     - cells 6,667 um2, die 19,917 um2
     - Partition, the ECO's route
   * - ECO repair step, every pin's access computed first (trial)
     - partition
     - uncommitted, on 52887e6
     - repair step's route stopped in round 3 with DRT-1231 at the same pin
     - 
     - 
     - 
     - 
     - 1,783 in round 2
     - 
     - 
     - Partition, the ECO's route
   * - top from synthesis on the partition's views of c9456fa (stopped)
     - top
     - 52887e6
     - global route stage, stopped by hand after 792 s in its repair rounds to land
     - -274.5 (SS, first global route, before repair)
     - 
     - -6.3 (TNS -26.3)
     - 64 (2 gcells)
     - not run
     - 
     - 
     - Top, overflow and the joins at the global route
   * - global route with slew, 40 ps setup margin and both modes' hold, incremental rounds (stopped)
     - partition
     - 2ff651e
     - global route; its detailed route stopped by hand after the estimate
     - -87.0 (SS, global route; -30.2 on a fresh route of the same database)
     - 
     - +15.0 (FF)
     - 
     - not run
     - 
     - 
     - Partition, repair before and after the route
   * - clock leaves stage, rounds from fresh routes, route repair stage, detailed route
     - partition
     - 870e048
     - detailed route, 0 violations
     - -85.3 (SS, global route); -99.2 (SS, own extraction; the -40.7 first given here was read on the SPEF of an earlier route)
     - 
     - +13.8 (FF, global route); +3.0 (FF, own extraction; the -7.5 first given was read on the same stale SPEF)
     - 0
     - 0 (detailed router)
     - 
     - 
     - Partition, repair before and after the route
   * - top from synthesis on a stale SS view (not valid)
     - top
     - 101dc2e
     - global route
     - -285.9 (SS, the partitions' scan inputs on a view built from placement estimates)
     - -283,311.9
     - +8.7 (SS)
     - 7 gcells
     - not run
     - 
     - 
     - Partition, repair before and after the route
   * - ECO clock step, then repair step with the whole block routed again
     - partition
     - 43cbedf
     - final database and GDS; whole sign-off run started and stopped
     - -99.1 after the clock step, -90.6 after the repair step (SS, own extraction)
     - 
     - -0.3, then +1.5 (FF)
     - 173 (the repair step's fresh global route)
     - 0 after the clock step, 2 after the repair step (detailed router)
     - 
     - 
     - Partition, repair before and after the route
   * - small ECO, trial 1: sizing first, clock drivers over 55 ps
     - partition
     - uncommitted, on e001d68
     - ECO stage on a copy of the chain's detailed route, 153 nets routed again, 0 violations
     - -129.2 (SS, own extraction)
     - 
     - +3.2 (FF)
     - 
     - 0 (detailed router)
     - 
     - 
     - Partition, a small ECO on the routed wires
   * - small ECO, trial 2: threshold-voltage swap first
     - partition
     - uncommitted, on e001d68
     - ECO stage, 128 nets routed again, 0 violations
     - -43.4 (SS, separate extraction)
     - 
     - +3.2 (FF)
     - 
     - 0 (detailed router)
     - 
     - 
     - Partition, a small ECO on the routed wires
   * - small ECO, trial 3: hold margin 3 ps, no clock change
     - partition
     - uncommitted, on e001d68 (the ECO of 03212bd)
     - ECO stage, 81 nets routed again, 0 violations; check stage by hand
     - +3.8, then +15.5 after the check stage's swap (SS, own extraction)
     - 0.0
     - +3.0 (FF, both modes)
     - 
     - 0 (detailed router)
     - 
     - 
     - Partition, a small ECO on the routed wires
   * - chain of 03212bd, whole sign-off run
     - partition
     - 03212bd
     - final database and GDS; signoff run --record, SIGNOFF FAIL on two stale pending rows only
     - +15.5 (func, SS, extracted)
     - 0.0
     - +3.0 (FF)
     - 
     - 0 (sign-off's routing check)
     - 44,423 at synthesis
     - cells 6,794 um2, die 19,917 um2
     - Partition, a small ECO on the routed wires
   * - the same database, rows removed, whole sign-off run
     - partition
     - 7ed2598 (flow of 03212bd)
     - final database and GDS; signoff run --record, SIGNOFF PASS (28 checks)
     - +15.5 (func, SS, extracted)
     - 0.0
     - +3.0 (FF)
     - 
     - 0 (sign-off's routing check)
     - 44,423 at synthesis
     - cells 6,794 um2, die 19,917 um2
     - Partition, a small ECO on the routed wires
   * - top from synthesis on the signed-off partition's views
     - top
     - 7ed2598
     - global route stage; its hold stage at FF started and stopped by hand when the stage changed
     - -332.2 before repair, -129.6 after (SS, global route)
     - -45,785.7
     - +8.3 (SS)
     - 9 gcells
     - not run
     - 
     - 
     - Top, global route on the signed-off partition's views
   * - the same, root buffers' source nets open to the setup repair
     - top
     - 450f0c9
     - global route stage
     - -117.9 (SS, global route)
     - -38,638.0
     - +9.0 (SS)
     - 8 gcells
     - not run
     - 
     - 
     - Top, global route on the signed-off partition's views
   * - insertion from the view, roots at their drivers, control buffer and spine
     - top
     - a8b5d7f with the clock spine of 19c8834 and the roots of 106fe98
     - global route stage
     - -223.1 before repair, -54.6 after (SS, global route)
     - -7,898.7
     - +17.3 (SS)
     - 0 gcells
     - not run
     - 34,692 at the global route
     - cells 5,281.1 um2
     - Top, clocks and joins at the global route
   * - the same, repair on every failing endpoint (trial)
     - top
     - 3e77a7c without the SDFHx4 divider
     - global route stage
     - -47.1 (SS, global route)
     - -525.0
     - +17.3 (SS)
     - 0 gcells
     - not run
     - 34,723 at the global route
     - cells 5,285.5 um2
     - Top, clocks and joins at the global route
   * - drive buffers at the enable trees' drivers, roots at their leaves
     - top
     - uncommitted, on 3e77a7c
     - global route stage
     - -244.7 before repair, -78.4 after (SS, global route)
     - -13,622.1
     - +17.4 (SS)
     - 0 gcells
     - not run
     - 34,750 at the global route
     - cells 5,309.3 um2
     - Top, clocks and joins at the global route
   * - SDFHx4 divider
     - top
     - 3e77a7c
     - global route stage
     - -236.2 before repair, -49.7 after (SS, global route)
     - -4,373.9
     - +23.6 (SS)
     - 1 gcell
     - not run
     - 34,917 at the global route
     - cells 5,306.2 um2
     - Top, clocks and joins at the global route
   * - repeaters on wires over 150 um (trial)
     - top
     - 1a8bb10
     - global route stage
     - -247.8 before repair, -51.2 after (SS, global route)
     - -504.1
     - +21.5 (SS)
     - 0 gcells
     - not run
     - 35,519 at the global route
     - cells 5,480.0 um2
     - Top, clocks and joins at the global route
   * - R14 fix's RTL, drive buffers at lone enable leaves (trial)
     - top
     - ca7e586 on the RTL of 758f9e8
     - global route stage
     - -289.1 before repair, -114.8 after (SS, global route)
     - -29,235.5
     - +23.2 (SS)
     - 10 gcells
     - not run
     - 36,579 at the global route
     - cells 5,565.8 um2
     - Top, clocks and joins at the global route
   * - fourth pass, RTL of the symbol numbers
     - partition
     - RTL of 6ff6e1d, flow of 30a3282
     - sign-off
     - -18.4 (SS, sign-off)
     - -71.6
     - +2.6 (FF, sign-off)
     - 0 after the global route's rounds
     - 0
     - 44,352 at synthesis
     - cells 6,796.7 um2, die 19,916.5 um2
     - Partition, fourth pass on the RTL of the symbol numbers
   * - ECO with a 20% slew margin (trial, not taken)
     - partition
     - uncommitted, on the fourth pass's route
     - ECO check
     - -21.6 (SS, own extraction)
     - -102.6
     - +3.7 (FF, both modes)
     - not run
     - 0
     -
     -
     - Partition, fourth pass on the RTL of the symbol numbers
   * - ECO's second round, first run (stopped)
     - partition
     - uncommitted, then 62407d8
     - ``12_eco_second`` routed; the stage script was edited while it ran
     - -48.8 (SS, own extraction, before the check's swap)
     -
     - +6.6 (FF)
     -
     - 0
     -
     -
     - Partition, fourth pass: the ECO's second round
   * - ECO's second round, whole sign-off run
     - partition
     - 62407d8
     - sign-off, netlist checks stopped
     - +12.5 (SS, sign-off)
     - 0
     - +3.0 (FF, sign-off)
     -
     - 0
     - 44,352 at synthesis
     -
     - Partition, fourth pass: the ECO's second round
   * - ECO's second round, signed off
     - partition
     - 325aea4 (flow), b0017fb (sign-off)
     - SIGNOFF PASS
     - +12.5 (SS, sign-off)
     - 0
     - +3.0 (FF, sign-off)
     - 0 after the global route's rounds
     - 0
     - 44,352 at synthesis
     - cells 6,804.4 um2, die 19,916.5 um2
     - Partition, fourth pass: the ECO's second round
   * - numbering in the control stretch (trial, stopped)
     - top
     - 15f5031, partition views from 9_timing
     - global route stage, in its repair
     - -275.9 before repair, -69.8 when stopped (SS, global route)
     -
     - -6.8 (SS)
     - 41 gcells
     - not run
     - 23,327 at synthesis
     -
     - Top, global route on the RTL of the symbol numbers
   * - numbering fenced beside its pins (trial, stopped)
     - top
     - b4587bf, partition views from 9_timing
     - global route stage, before its repair
     - -695.6 before repair (SS, global route)
     -
     - +21.5 (SS)
     - 74 gcells
     - not run
     -
     -
     - Top, global route on the RTL of the symbol numbers
   * - on the fourth pass's final views (stopped in the repair)
     - top
     - b4587bf (RTL of 9af356e)
     - global route stage, in its repair
     - -603.6 before repair, -311.8 when stopped (SS, global route)
     -
     - -84.0 (SS)
     - 20 gcells
     - not run
     -
     -
     - Top, global route on the RTL of the symbol numbers
   * - fitted wires, setup guard, design repair on a first route (stopped in the repair)
     - top
     - 7fe2b4d (RTL of ee55040)
     - global route stage, in its repair
     - -119.9 on the first route, -539.1 on the full route, -336.7 when stopped (SS, global route)
     -
     - -35.2 (SS)
     - 321 gcells
     - not run
     - 39,332 at 11_scan_hold
     - 5,966.5 um2 of the top's own cells
     - Top, wire estimate, hold cells and congestion at the global route
   * - far branches, two-tier hold cells, read-back fence (stopped after the full route)
     - top
     - 3da6206 with the read-back fence
     - global route stage, before its setup repair
     - -88.3 on the first route, -1,168.5 on the full route (SS, global route)
     -
     - -172.3 (SS)
     - 799 gcells
     - not run
     - 41,103 at 11_scan_hold
     - 6,171.7 um2 of the top's own cells
     - Top, wire estimate, hold cells and congestion at the global route
   * - far branches and two-tier hold cells (stopped in the repair)
     - top
     - 3da6206 (RTL of ee55040)
     - global route stage, in its repair
     - -79.9 on the first route, -612.4 on the full route, -358.4 when stopped (SS, global route)
     - -13,950 when stopped
     - -105.2 (SS)
     - 195 gcells
     - not run
     - 40,303 at 11_scan_hold
     - 5,887.2 um2 of the top's own cells
     - Top, wire estimate, hold cells and congestion at the global route
   * - router option -critical_nets_percentage 10 (trial, not taken)
     - top
     - uncommitted copy of the global route stage of 3da6206, on the third run's ``11_scan_hold``
     - global route stage, before its repair
     - -612.4 after the full route, before repair (SS, global route)
     -
     - -105.2 (SS)
     - 195 gcells
     - not run
     -
     -
     - Top, wire estimate, hold cells and congestion at the global route
   * - router option -use_cugr (trial, not taken)
     - top
     - uncommitted copy of the global route stage of 3da6206, on the third run's ``11_scan_hold``
     - global route stage, before its repair
     - -2,791.9 after the full route, before repair (SS, global route)
     -
     - -185.5 (SS)
     - 4,741 gcells
     - not run
     -
     -
     - Top, wire estimate, hold cells and congestion at the global route
   * - clock nets on M4 to M7 (trial, not taken)
     - top
     - uncommitted copy of the global route stage of 3da6206, on the third run's ``11_scan_hold``
     - global route stage, before its repair
     - -600.3 after the full route, before repair (SS, global route)
     -
     - -60.0 (SS)
     - 197 gcells
     - not run
     -
     -
     - Top, wire estimate, hold cells and congestion at the global route
   * - fitted wires on the signed-off partition's views (stopped in the repair)
     - top
     - 6f01c10 (RTL of ee55040)
     - global route stage, in its repair
     - -526.7 before repair, -440.3 when stopped (SS, global route); -2.3 at ``10_timing``
     -
     - -43.0 (SS)
     - 157 gcells
     - not run
     - 35,297 at ``10_timing``
     -
     - Top, wire estimate, hold cells and congestion at the global route
   * - three and fifteen rounds on the same placement (diagnosis, no repair)
     - top
     - uncommitted copy of the global route stage of 6f01c10, on the previous run's ``11_scan_hold``
     - global route, without repair
     - -73.7 after 3 rounds, -524.3 after 15 (SS, global route)
     - -10,696 and -265,122
     -
     - 6,199 in the router's table after 3 rounds
     - not run
     -
     -
     - Top, congestion in the row channel below the north row and at the joins
   * - A: control registers in two row channels (trial build)
     - top
     - 1b1ac3f's control rows, fronthaul pins at the stream pins' heights (RTL of ee55040)
     - global route stage
     - -118.7 after repair, -214.3 before it (SS, global route); -23.5 at ``10_timing``
     - -20,796
     - +15.4 (SS)
     - 184 in the router's table, 10 gcells in its report
     - not run
     - 39,906
     - 5,783.0 um2 of the top's own cells
     - Top, congestion in the row channel below the north row and at the joins
   * - B: A with the fronthaul pins spread (trial build, taken)
     - top
     - 1b1ac3f's settings (RTL of ee55040)
     - global route stage
     - -0.4 after repair, -114.6 before it (SS, global route)
     -
     - +15.6 (SS)
     - 0 in the router's table, 114 gcells in its report
     - not run
     -
     -
     - Top, congestion in the row channel below the north row and at the joins
   * - C: B with a third control row channel and ``join_spill_x`` 500 um (trial build)
     - top
     - 1b1ac3f with control rows 0 to 2 and ``join_spill_x`` 500 (RTL of ee55040)
     - global route stage
     - -32.9 after repair, -121.8 before it (SS, global route)
     -
     - +17.0 (SS)
     - 0 in the router's table, 278 gcells in its report
     - not run
     -
     -
     - Top, congestion in the row channel below the north row and at the joins
   * - B with 30 rounds, and B with no adjustment on M7 (trials, not taken)
     - top
     - uncommitted copies of the global route stage, on B's ``11_scan_hold``
     - global route stage
     - -0.4 and -10.7 after repair (SS, global route)
     -
     - +15.6 and +15.7 (SS)
     - 0 in the router's table; 114 and 104 gcells in its report
     - not run
     -
     -
     - Top, congestion in the row channel below the north row and at the joins
   * - control registers in two row channels, fronthaul pins spread (project build)
     - top
     - 1b1ac3f (RTL of ee55040)
     - detailed route, final and GDS; sign-off without drc, lvs, power and ir
     - -227.5 (sign-off, SS); -0.4 at the global route after its repair
     - -6,987 (sign-off)
     - -56.1 (sign-off, FF)
     - 0 in the router's table, 114 gcells in its report
     - 27 (25 shorts, 2 spacing)
     - 176,387 with decap and filler cells
     - 39,463.0 um2 of the top's own cells with decap and filler
     - Top, congestion in the row channel below the north row and at the joins
   * - route stage hold repair with HB1xp67 under a setup guard (project build)
     - top
     - b604840 (RTL of ee55040)
     - detailed route; no ECO, final or sign-off
     - -26.5 (SS, fresh global route after the route stage); -0.4 at the global route after its repair
     - -28.4 (SS, same)
     - -7.9 (FF, route stage)
     - 0 in the router's table, 114 gcells in its report
     - 22 (21 shorts, 1 spacing)
     -
     -
     - Top, hold repair around the detailed route, and the ECO stages
   * - ECO chain with the clock balance on extracted wires (project build)
     - top
     - 027bf61 (build of b604840)
     - final stage of ``13_eco_route``; sign-off stopped after its parasitics check
     - -6.2 (SS, sign-off; 806 nets without wires, so without their parasitics)
     - -146.2 (SS, same)
     - -12.7 (FF, sign-off)
     -
     - 99 (91 shorts, 8 spacing)
     - 177,336 with decap and filler cells
     - 39,463.0 um2 of the top's own cells with decap and filler
     - Top, hold repair around the detailed route, and the ECO stages
   * - ECO chain, clock balance of the taps only (project build)
     - top
     - 17950d8 (build of b604840)
     - ``13_eco_route`` repair; its detailed route stopped by process id
     - -48.0 (SS, after the ECO route's repair, ``axi_rdata`` from the count snapshot); -108.0 after ``13_eco_clock``
     - -70.5 (SS, same)
     - +15.0 (FF, hold stage)
     -
     -
     -
     -
     - Top, hold repair around the detailed route, and the ECO stages
   * - route of the nets left without wires (``13_eco_finish``)
     - top
     - d532843 (build of b604840)
     - detailed route, stopped in its third round with DRT-1231; no database
     -
     -
     -
     - 836 nets given to the incremental route
     - 969, then 131
     -
     -
     - Top, hold repair around the detailed route, and the ECO stages
   * - both levels rebuilt from an empty build folder (project build)
     - top
     - d55efd5 (RTL of ee55040)
     - detailed route
     - -0.4 (SS, global route after its repair)
     - -0.4 (SS, same)
     - -7.9 (FF, route stage)
     - 0 in the router's table, 114 gcells in its report
     - 22 (21 shorts, 1 spacing)
     -
     -
     - Both levels rebuilt, and the top's ECO route with M7 kept off the partition edges
   * - ECO chain with M7 blocked along the partition edges and every net without wires routed (project build)
     - top
     - 9a01e22 (build of d55efd5)
     - final stage and GDS; sign-off's routing, parasitics, slack and electrical checks only
     - -15.9 (SS, sign-off; the same on the ECO route's own extraction)
     - -61.1 (SS, same)
     - -5.4 (FF, sign-off); output hold on axi_rdata -21.2 in the shift mode
     -
     - 0
     - 177,877 with decap and filler cells
     - 39,463.0 um2 of the top's own cells with decap and filler
     - Both levels rebuilt, and the top's ECO route with M7 kept off the partition edges
   * - rebuild from an empty build folder, partition sign-off again (project build)
     - partition
     - 684fde0 (sources of b0017fb)
     - final stage and GDS; whole sign-off, SIGNOFF PASS
     - +12.5 (SS, sign-off)
     - 0
     - +3.0 (FF, sign-off)
     -
     - 0
     - 44,352 at synthesis
     - cells 6,804.4 um2, die 19,916.5 um2
     - Both levels rebuilt on 40eaa8b, the partition signed off again, and the top towards its final stage
   * - rebuild from an empty build folder (project build)
     - top
     - 40eaa8b (RTL of ee55040, stages of the build of d55efd5 with the ECO chain of 9a01e22)
     - 12_route_hold; detailed route stopped by process id in its second round
     - -0.4 (SS, 12_global_route)
     - -0.4
     - 
     - 0
     - 11,827 after the detailed route's first round
     - 40,305 at 12_route_hold
     - 5,811.4 um2 of the top's own cells at 12_route_hold
     - Both levels rebuilt on 40eaa8b, the partition signed off again, and the top towards its final stage
