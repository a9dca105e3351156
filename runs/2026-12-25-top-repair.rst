Top, whole sign-off run, scan shift and repair on routed wires
==============================================================

The fifth pass (flow of c067453, final stage of 280fee6) went through one
whole ``signoff run`` with ``--record``, and its netlist through the scan
shift simulation. Its timing misses come from wires that the placement
estimate takes as M6 and the router put on M2 to M5, so we tried two ways of
repairing on routed wires: after the detailed route, on extracted
parasitics, and after the global route, on the global router's. The second
is in the flow now; the first is not, because the incremental detailed
route does not converge. Nothing of the partition changed, and the RTL is
frozen at e79d0eb. Slack before extraction rests on estimated wires, the
partition views and the typical-only SRAM model, so it is an estimate.

Whole sign-off run
------------------

``signoff run signoff/beamspace_combiner.toml --record -j 10`` on 1b0ad24,
both modes, drc included, took 1 h 44 min (drc 6,235 s, run beside the
other checks). The figures went into runs/signoff.csv (4c1667a).

========== ======================================================
verdict    SIGNOFF FAIL
pass       lock, size, design, placement, parasitics, corners, grid,
           macros, crossings, lvs, bench 13/13, coverage, gatesim 20/20,
           mutants, sdc, constrained, exceptions, goals, drc (0 judged
           violations on 410 of 2,046 windows)
fail       equiv, rtl, structure and record, each only on its pending
           row, which the run no longer needed (the configuration's
           [[allow]] and [[inserted]] entries and the recorded row); the
           rows are gone
open       routing (18 shorts), power and ir (tool), slack, clocks,
           electrical, levels
n/a        frozen, antenna, rebuilt, faults
========== ======================================================

power and ir still stop at the locked SRAM powers with signoff 1.6d, since
the SRAMs are inside the partitions and not macros of the top's layout.

Scan shift
----------

``flow/checks/scan_shift.py`` (the top half of ``make check-scan``) on the
run's final netlists of both levels, in Icarus, about 15 minutes:

::

   scan shift: 208 of 208 chains deliver the pattern after exactly their length, with their parity (448 shift cycles, lengths 299 to 384)
   scan shift: 63597 of 63597 listed flops hold the bit of their place in the chain over the last 16 cycles
   scan_shift: beamspace_combiner PASS, 0 failures

The 208 chains are the top's 16 and the 24 of each partition.

Hand-off views
--------------

``make top-views`` on the fifth pass wrote the top's LEF, SPEF and a Liberty
view at each of SS, TT and FF, one corner a session (about 100 s each),
beside the final netlist and GDS. They were not read back by any tool.

Repair after the detailed route (tried, not in the flow)
--------------------------------------------------------

The stages of ``make top-eco`` (b18a67a) ran on a copy of the fifth pass's
routed database, one corner and one mode a session: hold at FF, at TT and in the shift mode at FF, then
slew (``scan_en`` and ``test_mode`` live, repeaters on nets over 100 um)
and setup at SS, each on parasitics extracted from the routed wires. The
first extraction gave sign-off's own figures (FF setup -158.8 ps, hold
-40.5 ps).

============== ====================== ======================
session        before                 after repair
============== ====================== ======================
FF, func       hold -40.5 ps          hold +2.6 ps
TT, func       hold +7.0 ps           hold +17.0 ps
FF, shift      hold +2.4 ps           hold +15.0 ps
SS, func       setup -350.8 ps        setup -28.0 ps (estimate)
============== ====================== ======================

The SS session inserted 2,062 repeaters on 1,460 nets and 43 buffers, and
resized 513 cells. With the hold sessions, 9,917 nets lost their wires.
The detailed route then did not converge:

* as committed, with the global router's guides on every net (as its
  incremental mode leaves them), its track assignment took 210,131 vertical wires, more than
  the whole first route's 174,633, so it was routing every net again over
  the old wires, and it was stopped;
* with guides only on the 9,917 nets to route (a copy of the stage, run by
  hand at 8 threads), the first round stood at
  202,010 violations at 10% after 9.5 minutes, and was stopped;
* with no guide on any net (a test on the unchanged database), it stops
  with DRT-0626.

A repair of this size after routing therefore needs the whole detailed
route again, about three hours at 12 threads, so the flow repairs on the
global route's wires instead, before the detailed route.

Next pass: repair on the global route
-------------------------------------

The flow of this commit changes the top in four places. It was run to the
global route and the hold stage after it, on the fifth pass's synthesis,
floorplan and scan.

* ``power.tcl`` keeps an end guard of stacks on each rail (a stack within
  5.4 um of each end). OpenROAD's drop analysis at ``11_scan_hold``:
  1.32% (VDD) and 1.79% (VSS) against 2.0%, from 2.27% and 2.51%.
* ``repair.tcl`` buffers every port and lifts the case analysis on
  ``scan_en`` and ``test_mode`` for repair_design, as the partition does.
  A first version also put repeaters on nets over 100 um there; the
  repeaters on table nets that cross a partition sat at its edge, and the
  global route left two gcells over capacity, so that went.
* ``global_route.tcl`` repairs setup after the global route, under the
  router's incremental mode, on the worst tenth of the failing endpoints.
  repair_design in that mode routes again after each repeater and had done
  17,000 of 49,000 nets in 12 minutes, so it does not run there.
* ``route_hold.tcl`` (new stage ``12_route_hold``) routes the grid again at
  FF and repairs hold on the global route's wires; the detailed route takes
  its guides.

======================= ============ ============ ============
stage (estimates)       fifth pass   this flow    note
======================= ============ ============ ============
10_timing, SS setup     -42.7 ps     -46.1 ps     placement wires
11_scan_hold, cells     40,426       42,200       3,190 port buffers
12_global_route, before -454.7 ps    -386.1 ps    SS, global route wires
12_global_route, after  none         -318.9 ps    TNS -561,334 to -293,774 ps
12_global_route, hold   +12.9 ps     -38.6 ps     SS
12_route_hold, FF hold  not run      -49.0 ps     +14.5 ps after repair
overflow                0            0, then 43    after the hold stage
======================= ============ ============ ============

The hold stage found 1,295 endpoints under zero at FF on the global
route's wires (the placement stages had left +11.0 ps), added 2,656 hold
buffers (44,960 cells) and took 51 minutes, most of it in repair_hold
under the incremental mode. Its incremental global route then left 43
gcells over capacity, 42 of them on M6, so the detailed route stage would
refuse to start on it. Its FF setup is -237.1 ps.

A second version of the hold stage routed the grid again in full after
the repair, so that every net takes part in the rip-up (53 minutes). The
router's layer table then showed no overflow, but 42 gcells at the west
partitions' west pins stayed over capacity on its two-dimensional grid,
and hold on the new route's wires read -53.9 ps at FF (TNS -9,792 ps),
worse than before the repair. The global route's clock and data wires
change from one route to the next by more than the hold margin, so hold
repaired on one global route does not carry over to another. That version
is not kept.

The setup repair took 13 minutes and left the worst slack on
``scan_out[199]`` in the functional mode: the last flop of a top chain sits
in the row channel at x = 345 um and its scan output at the die's
south-west corner, 430 um of wire, and the specification gives the scan
ports no budget (the project uses 472 ps). ``fh2_ready`` into the joins'
output registers is at -194.4 ps and the tables into the partitions at
-86.8 ps. That is not near closure, and the hold stage's route
overflows, so the detailed route was not started.

What is left
------------

* The scan outputs in the functional mode: a chain order that ends near
  its pin, or a written reason to time them in the shift mode alone.
* ``fh*_ready``: the fan-out into 256 load enables along the east edge
  still costs more than its 425 ps budget leaves.
* The hold stage's 43 overflowing gcells and its run time, and hold
  that moves with each global route: the clock nets' routes have to be
  settled before hold is repaired on any estimate.
* The post-route repair stays untried at a small size; after the global
  route's repair, the misses left after routing should be few.
