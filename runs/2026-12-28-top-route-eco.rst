Top, hold repair around the detailed route, and the ECO stages
==============================================================

The previous build (flow of 1b1ac3f, runs/2026-12-28-top-congestion.rst)
read -0.4 ps at SS after the global route's repair, but -182.5 ps at SS
after the route stage's hold repair at FF, and sign-off on the routed top
read setup -227.5 ps at SS and hold -56.1 ps at FF. This record gives the
trials that found the causes, the flow that came of them (b604840) and the
top built on it. The RTL (ee55040) and the partition (signed off on b0017fb)
did not change. Every slack before extraction rests on global route or
placement estimates, and every one rests on the partition's views and the
typical-only SRAM model, so each is an estimate unless it is sign-off's.

Trials on copies of the previous build
--------------------------------------

The trials ran the committed scripts of the time on copies of the previous
build's databases, each in its own folder under /var/cache, at four
threads. The rebuild from synthesis that the overflow gate's mend (4c9694a)
asked for gave the same ``12_global_route`` as that build: the same slacks
(-0.4 ps setup at SS, +15.6 ps hold), the same overflow report and the same
setup guard list, byte for byte.

Route stage hold repair
~~~~~~~~~~~~~~~~~~~~~~~

The route stage (``12_route_hold``) repairs hold at FF on the global
route's wires, in a session that loads FF alone, since a divided clock
takes the slow corner's delays at the fast one when both share a session.
``route_check.tcl`` then reads setup at SS on a fresh global route.

.. list-table::
   :header-rows: 1

   * - route stage
     - hold at FF after it
     - setup at SS after it
   * - flow of 1b1ac3f (HB4xp67 and HB1xp67, no setup guard)
     - +14.9 ps
     - -182.5 ps, 56 endpoints: an HB4xp67 at each of 18 ``scan_in``
       ports driving the 170 um wire to a row 2 partition (352 ps of
       slew, 245 ps of delay)
   * - trial 1: setup guard of the global route, cells moved beside their
       loads
     - +14.9 ps
     - -102.9 ps, TNS -720.5 ps: three HB4xp67 on one path from
       ``sample_first[2]`` into carrier 1's numbering (88 to 154 ps at SS
       each), and HB4xp67 cells on ``core_phase``, ``fh2_ready`` and
       ``scan_in[102]``
   * - trial 2, taken: as trial 1 with HB1xp67 alone
     - -7.9 ps (one scan input), 525 cells inserted, 26 moved
     - -26.5 ps, TNS -28.4 ps: ``counts_snapshot_q[238]`` into
       ``axi_rdata[14]`` (a control clock crossing with no hold cell on it)

The setup guard is the one that the placement stages use
(``write_setup_guard``, flow/top/common.tcl): the shared nets within 150 ps
of failing at SS, which the FF repair leaves alone. The global route stage
now writes it on its own wires (1,283 nets). A hold cell whose loads lie
together more than 20 um away moves to their middle, so that the driver
keeps the long wire that it was sized for.

Repair after the detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stages (``13_eco_hold_ff``, ``13_eco_hold_tt``,
``13_eco_hold_shift``, ``13_eco_route``) had never run at the top. On a
copy of the previous build's ``13_detail_route``:

- The first attempt read hold at FF at -302.9 ps. The hold stage renamed
  the nets that share an instance's name (2,328, the clock tree's and the
  join trees') after ``13_detail_route.spef`` had been written from the
  database with the old names, so the SPEF reader took their nodes for
  instance pins and dropped them (STA-1652). With the names separated
  before the extraction, the stage read -56.1 ps and TNS -7,147.6 ps at FF,
  sign-off's figure to the digit. The detailed route stage now separates
  the names once its route is done.
- Hold at FF, repaired with no setup guard: 2,043 BUFx2 cells, -56.1 to
  -31.3 ps (two scan inputs of ``counts_snapshot_q`` left, RSZ-0064); TT
  +3.8 to +16.7 ps; shift mode at FF +3.5 to +15.0 ps. Setup at SS read
  afterwards (the new nets on placement estimates, the rest on the
  detailed route's SPEF): -227.5 ps and TNS -28,690.7 ps.
- The same hold stage holding a setup guard written at SS on the detailed
  route's SPEF (``flow/top/eco_guard.tcl``, 1,356 nets): hold at FF
  -31.3 ps, TNS -51.4 ps; setup at SS -227.5 ps and TNS -7,093.0 ps, about
  what the route had before the repair (sign-off: -6,987 ps). Taken.
- Both corners in one session (SS and FF, each with its SPEF): before the
  repair slow setup -231.0 ps, fast hold -56.1 ps; after it setup TNS at SS
  went from -9,404 to -21,791.5 ps. Loading SS did not keep the hold repair
  from spending setup at SS. Not taken.
- ``13_eco_route`` as it stood (on the unguarded chain): setup at SS
  -219.4 ps and TNS -23,433.1 ps before, -59.2 ps and -7,673.0 ps after its
  repair. ``repair_design -max_wire_length 100`` buffered 672 routed wires
  (709 buffers), and the setup repair worked on the worst endpoint alone
  (201 threshold voltage swaps, 1,171 endpoints failing). It touched
  1,468 nets; the hold stages had touched 3,824 more, none of which still
  had wires when the stage came to remove them. Its detailed route counted 11,197 violations at 70% of
  its first round after 36 minutes and was stopped by its process id
  when the build's own detailed route began. The stage now repairs
  slew and capacitance without a wire length, setup on every failing
  endpoint, and hold at SS, where the session sees setup.

Build of b604840
----------------

``make top-route`` from synthesis, four threads (the detailed route
twelve), on b604840.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - ``12_global_route``
     - 558 s; -0.4 ps at SS, hold +15.6 ps; router's final table 0
       overflow
   * - ``12_route_hold``
     - hold at FF -7.9 ps (one endpoint); setup at SS on a fresh global
       route -26.5 ps, TNS -28.4 ps, hold at SS +13.5 ps
   * - ``13_detail_route``
     - 8,175 s for the stage (twelve threads), 20 rounds; the router's
       counts 11,827, 2,001, 1,391, 87, 36, 36, then 22 to the end: 21
       shorts and one M2 spacing error. The shorts are the same seven
       join stream inputs at the east partitions' east pins as on the
       previous build (three shorts each, M4 to M6), reached by the same
       via stack from the M7 track at x = 599.312 um

.. image:: beamspace_combiner_hb1_routed.png
   :width: 720

The detailed route of the build of b604840 (``13_detail_route``, written
by ``STAGE=13_detail_route flow/top/image.tcl`` outside make, since the
make target draws the final stage, which has not been built; M2 to M7).

The ECO chain, the final stage and GDS of this build follow below
(`ECO chain on the build of b604840 (flow of 027bf61)`_).

Clock balance on extracted wires (trial on the previous route)
--------------------------------------------------------------

The hold misses at FF after the detailed route are between register groups
whose clocks differ. On the previous build's ``13_detail_route``, extracted,
the scan chain path that missed by 56.1 ps at FF launches at 363 ps from
the tap ``row2_4`` and captures at 480 ps under the tap ``north_3``; at SS
the same pair comes at 526 and 700 ps, and the path misses hold at SS too
(-54.5 ps). The clock balance stage pads every core group to one target on
placement estimates; extracted at SS, the core taps' mean register arrivals
spread from 557.9 ps (``west_1``) to 655.5 ps (``north_3``), and the
partitions' registers come at 558.8 to 581.5 ps (pin arrival and the view's
insertion of 250.2 ps). The late taps are the north channel's, ``east_0``,
``east_1``, ``west_2``, ``west_0`` and ``row2_0``.

``flow/top/eco_clock.tcl`` (then a trial script, now stage ``13_eco_clock``) removes the
padding buffers nearest to each core tap whose mean exceeds the
partitions' latest arrival (581.5 ps) by more than the 8 ps tolerance, one
for each 20.0 ps (a BUFx2 pad's mean delay at SS). On a copy of that
route it removed 20 buffers, and the core taps then spread from 557.9 to
589.7 ps (the changed nets on the old SPEF, which lacks the last micron to
each tap). Setup at SS read -184.0 ps and TNS -8,131.0 ps, hold at SS
-46.3 ps.

The FF hold stage, with the setup guard of the detailed route, on that
trial's database (its SPEF extracted afresh): hold at FF -54.9 ps and TNS
-1,229.9 ps before the repair (against -56.1 ps and -7,147.6 ps without the
clock balance), +15.0 ps and TNS 0 after it. Setup at SS after this repair
was not read. The step went into the chain ahead of the hold stages
(17950d8); the section below gives its run on this build.

ECO chain on the build of b604840 (flow of 027bf61)
---------------------------------------------------

``make top-final top-gds`` on the build of b604840's ``13_detail_route``,
four threads (the ECO's detailed route fourteen), with the clock balance
on extracted wires as stage ``13_eco_clock`` ahead of the hold stages
(17950d8) and the setup guard written on its result.

First pass, 17950d8 (core taps only). ``13_eco_clock`` removed 21 padding
buffers (one pad 20.0 ps at SS, target 581.7 ps), and setup at SS read
-108.0 ps, TNS -7,163.2 ps. The FF hold stage went from -54.2 ps and TNS
-1,193.8 ps to +15.0 ps with 183 buffers, TT from +0.5 to +15.7 ps
(6 buffers), the shift mode at FF from +8.2 to +15.0 ps (27 buffers).
``13_eco_route`` repaired setup at SS from -103.7 ps (TNS -5,295.2 ps) to
-48.0 ps (TNS -70.5 ps, 4 endpoints): every one of them ``axi_rdata`` on
the control clock, launched by ``counts_snapshot_q`` registers whose clock
gate (``_37065__north_3``) hangs on a padding chain of its own. Read on
``13_eco_hold_shift`` at SS, that gate's registers came at about 706 ps
(ten padding buffers, 218 ps), and the clock gates with padding of their
own spread from 534.5 to 660.8 ps: the stage had balanced only the taps,
while the clock balance stage pads the gates on a tap's feed as groups of
their own. Its detailed route was stopped by process id in its first
round.

Second pass, 027bf61 (taps and padded clock gates):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - ``13_eco_clock``
     - 87 s; 52 padding buffers removed (one pad 20.2 ps at SS); every core
       group's mean register arrival between 534.5 and 588.5 ps at SS, the
       changed nets on placement estimates; setup at SS -42.3 ps, hold at
       SS +1.2 ps; setup guard 1,268 nets
   * - ``13_eco_hold_ff``
     - 90 s; hold at FF -20.8 ps, TNS -442.1 ps, to +15.0 ps with 96
       buffers
   * - ``13_eco_hold_tt``
     - 80 s; +12.9 to +15.2 ps, 3 buffers
   * - ``13_eco_hold_shift``
     - 76 s; +8.2 to +15.0 ps, 20 buffers
   * - ``13_eco_route``, repair
     - 32 slew buffers on 29 nets; setup at SS -50.8 ps, TNS -4,634.0 ps,
       to +10.1 ps with 23 buffers and 8 resized cells; 2 hold buffers at
       SS; 118 nets touched, 61 of them without wires, and the 8 nets of the
       detailed route's violations unrouted; 7 partition pins blocked on M5
       to M7
   * - ``13_eco_route``, detailed route
     - 8,112 s for the stage (its route at fourteen threads, 20 rounds);
       the router's counts 1,842, 332, 190, 148, 141 and down to 105 by
       the 16th round, then 147, 128, 114 and 99 at the end: 91 shorts,
       6 metal spacing and 2 cut spacing errors. Six of the seven join
       stream inputs on the east partitions' east pins still short with
       the partition (four each) despite the pin blockages; three nets of
       new FF hold cells that stand in the strip between the east
       partitions and the die's east edge (``_00815_``, ``_01366_``,
       ``_03423_``, 49 entries) run into the partitions' obstruction from
       M2 to M6; the rest are shorts with the supply straps and single
       spacing errors. The detailed route of the build had left 22.
       Setup at SS on the stage's own extraction -6.2 ps, TNS -146.2 ps,
       hold at SS +13.6 ps
   * - ``14_final``, GDS
     - 86 s; fill and the final database, DEF and netlist; GDS streamed

.. image:: beamspace_combiner_eco_routed.png
   :width: 720

The final stage of ``13_eco_route`` (``make top-image-routed``; M2 to M7).

Sign-off on the final stage of the ECO route's result (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/beamspace_combiner.toml -j 14 --record`` on the final
stage built from ``13_eco_route`` (flow of 027bf61) was stopped by process
id after 1,035 s, once its parasitics check had failed, so it recorded
nothing. The checks that had finished:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, structure, design, crossings, corners, grid,
       bench, equiv, macros, coverage, power, rtl, gatesim
     - pass (coverage 99.5% of lines and 99.2% of branches)
   * - parasitics
     - fail at SS, TT and FF: "806 of 46308 loaded nets have no or partial
       parasitics (unrouted or open?): net19592, net19597, net19575,
       net19586, net19558 and 801 more", the nets of new hold cells
   * - slack
     - setup -6.2 ps at SS in the functional mode (36 of 16,655 endpoints,
       -146.2 ps in all; ``main_cleared_q[4]`` of carrier 0's join into
       ``half1_data[53]``); hold -12.7 ps at FF in both modes (3 endpoints,
       a partition reset register into a join's scan input); output hold
       on ``axi_rdata`` in the shift mode -20.2 ps at FF (23 of 1,344) and
       -1.7 ps at TT (2)
   * - electrical
     - 9 pins over the 320 ps slew limit at SS in each mode (worst
       ``hold19068/A``, 369.6 ps); capacitance passes
   * - drc, lvs, routing, clocks, ir, mutants and the rest
     - not reached

The 806 nets are those that the clock and hold stages after the detailed
route had left without wires in sessions of their own: the ECO route
stage's incremental global route (``global_route -start_incremental`` and
``-end_incremental``) routes only the nets that are new or whose pins move
in its own session, and its detailed route gave the others no wires. The
timing above therefore lacks their wires and is not sign-off's figure of a
whole layout.

Routing the nets left without wires (``13_eco_finish``, d532843)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new stage between the ECO route and the final stage starts an
incremental global route, takes the wires off the 32 signal nets that the
ECO route's report names, and marks every signal net without wires for the
router. Taking each net off one of its pins and putting it back marked
nothing (the router's log: rerouting 0 nets), and that run was stopped by
process id; destroying each such net and making it again under its name on
the same pins gave 836 nets to the incremental route, which routed all of
them. The router's lines, first and second run::

  [INFO GRT-0009] rerouting 0 nets.
  [INFO GRT-0009] rerouting 836 nets.
  [INFO GRT-0014] Routed nets: 836

Its detailed route then runs for at most twelve rounds at fourteen
threads.

The stage's detailed route counted 969 violations after its first round
(about 55 minutes) and 131 after its second (about 45 minutes), and in its
third it stopped with ``DRT-1231``: the pin ``sample_data[248]$_DFF_P_/SI``
has no access point::

  [INFO DRT-0199]   Number of violations = 969.
  [INFO DRT-0199]   Number of violations = 131.
  [ERROR DRT-1231] Pin sample_data\[248\]$_DFF_P_/SI does not have access point

The stage took 6,337 s and wrote no database; its
final stage, GDS and sign-off were not run. Sign-off's notes on ECO routes
give this stop and its mend (the nets at such pins lose their wires too,
and the route runs again); that has not been done.

Not run
-------

On this build: the end of ``13_eco_finish``'s detailed route, its final
stage, GDS and sign-off; sign-off's drc, lvs, clocks, ir and mutant checks
on any layout of this build; flat timing, IR over both levels, ``make
signoff`` from a clean checkout and ``make handoff``. The
trials above ran on copies of the previous build, so their figures are of
that route, not of this one.
