Top, wire estimate, hold cells and congestion at the global route
=================================================================

Run 3 of runs/2026-12-27-top-numbering.rst read -46.5 ps at ``10_timing``
and -603.6 ps at the global route before its repair, with hold -84.0 ps
at SS, 20 overflowing gcells and a repair that crawled. Its databases
were read for the causes, the top flow was changed, and it ran
(``make top-global-route THREADS=4``) three times on the RTL of ee55040 and
the partition views of the fourth pass's ``13_final``. The first run
started at synthesis, the other two at global placement. Every figure is
OpenSTA's at SS on placement or global route estimates with the partition
views and the typical-only SRAM model, so every one is an estimate. No
run finished its global route stage, and no detailed route was started.

What was wrong
--------------

The hold stages repair at FF in sessions of their own and cannot see SS.
Read at SS on placement estimates, run 3's ``11_scan_hold`` gave
-257.7 ps (TNS -195,913 ps) where ``10_timing`` had left -46.5 ps, and
1,700 of its 1,782 failing endpoints sat behind the fh ready ports. The
repair had put two HB4xp67 at each port (114 and 118 ps at SS), ahead of
about 600 slice registers, for output registers that lacked no more than
the 15 ps margin at FF.

The placement estimate took every signal wire as M6 (11.9 ohm/um). Over
the global route of run 3's ``11_scan_hold``, the same nets come to
28.9 ohm/um and 0.186 fF/um per micron of placement estimate (25 to
42 ohm/um in each length band), so the placement stages buffered too
little and repair_design at the route had to do the rest.

The global route's first rounds leave the control registers' stretch of
the row channel below the north row (x = 40 to 160 um) and the joins'
corner of the east channel over capacity. The 15 rounds against overflow
then detour clock and data nets there. On a route with two rounds run 3's
read multiplexer reads -117.5 ps; after 15 rounds it read -603.6 ps,
because the snapshot registers' clock came about 190 ps later than
balanced (753.0 ps) and the multiplexer's nets grew to 42 to 73 fF. The
hold miss at SS is the same detour at the capture end::

  773.6  773.6   clock network delay (propagated)      answer_ack_q, run 3
  -84.0   slack (VIOLATED)

On the first run the worst fronthaul ready path had its leaf 207.3 ps
from a root that drove 27 leaves up to 90 um away: once each root stands
beside its driver, the leaves in the east channel and the row channel's
east end formed one cluster, so no branch was made.

Changes
-------

* 9e7873e: the placement estimate takes the fitted figures
  (``flow/settings/beamspace_combiner.wire_rc.tcl``, written by
  ``make top-wire-rc``).
* 3b60953: ``10_timing`` lists the nets within 150 ps of failing at SS
  that reach more than one endpoint and drive none directly (1,221 on the
  first run, the fh ready ports among them); the FF stages hold them.
* 7fe2b4d: the global route stage routes once with three rounds, runs
  repair_design on those wires outside the incremental mode, and routes
  the grid afresh with every round.
* 194bdb5: every load further than 25 um from a join tree's root hangs on
  a branch buffer (106 branches on 37 roots).
* 3da6206: HB4xp67 only lifts hold deficits over 25 ps to -25 ps, and
  HB1xp67 does the rest (67 HB4xp67 and 3,957 HB1xp67 on the second run).

The second run also fenced the status snapshots and the read multiplexer
into 150 um of the north channel beside the AXI pins. Its full route then
overflowed 799 gcells, 548 of them there, where the status nets of all
eight partitions and the joins' discard counts met, so that fence was
withdrawn before the third run.

Runs
----

.. list-table::
   :header-rows: 1

   * - stage (SS)
     - run 3 (b4587bf)
     - first (7fe2b4d)
     - second (3da6206 with the fence)
     - third (3da6206)
   * - ``10_timing``
     - -46.5 ps, TNS -1,397.2 ps
     - -58.4 ps, TNS -10,663.3 ps
     - -23.2 ps, TNS -432.2 ps
     - -34.7 ps, TNS -2,797.5 ps
   * - ``11_scan_hold``, setup
     - -257.7 ps, TNS -195,913 ps
     - not read
     - not read
     - not read
   * - ``11_hold``, hold at FF
     -
     - +11.1 ps
     - +14.3 ps
     - +5.5 ps
   * - cells at ``11_scan_hold``
     - 38,122
     - 39,332
     - 41,103
     - 40,303
   * - first route (3 rounds), before repair
     -
     - -119.9 ps, hold -15.9 ps, 232 pins over the slew limit
     - -88.3 ps, hold -14.4 ps, 161 pins
     - -79.9 ps, hold -16.8 ps, 143 pins
   * - repair_design on it
     -
     - 91 buffers
     - 170 buffers
     - 101 buffers
   * - full route (15 rounds), before repair
     - -603.6 ps, hold -84.0 ps
     - -539.1 ps, hold -35.2 ps, 625 pins
     - -1,168.5 ps, hold -172.3 ps
     - -612.4 ps, hold -105.2 ps, 776 pins, 17 over capacitance
   * - overflowing gcells (layer table)
     - 20 (428)
     - 321 (979)
     - 799 (1,241)
     - 195 (1,015)
   * - setup repair, when stopped
     - -311.8 ps after 340 of 2,970 endpoints, 12 min
     - -336.7 ps after 60 passes on 1,867 endpoints
     - not started
     - -358.4 ps after 2,102 passes on 1,660 endpoints, TNS -13,950 ps
   * - global route stage, when stopped
     - about 40 min
     - 1,212 s
     - 1,294 s
     - 2,630 s

The first route with three rounds takes about a minute and repair_design
about five; the full route took 15 to 18 minutes (``GRT-0303``), against
28 minutes on run 3. The stages from global placement to ``11_scan_hold``
took 21 to 23 minutes, and ``3_power`` alone 10 minutes. In the third
run's setup repair the worst slack stayed on ``axi_rdata[31]``, whose
launch clock the detour makes late, while the TNS of the failing
endpoints fell from -28,637 to -13,950 ps in 20 minutes.

What is left
------------

* The 15 rounds against overflow are the largest single loss: the third
  run reads -79.9 ps and -16.8 ps of hold after three rounds and -612.4 ps
  and -105.2 ps after fifteen, with the control stretch's core registers
  clocked at 789 to 792 ps against a balance of 565 to 572 ps. The tree's
  feeds there may use M6 and M7 only, and on the first run 79 of the 126
  overflowing gcells west of the centre line held a ``clock_feed_*`` net. The
  next step is to keep the trees' routes out of the rip-up, or to take
  demand out of that stretch, and then to repair on the final route.
* 195 gcells still overflow, all along the east partitions' east edge
  (x = 550 to 600 um, every row): the join nets between the partitions'
  stream pins, the east channel and the row channels' east ends fill the
  east channel's vertical layers, and the router steps sideways through
  the partitions' edge gcells, which have no horizontal capacity.
* Hold at FF on the global route's wires was not read in any run.

Router trials on the third run's ``11_scan_hold``
-------------------------------------------------

Three copies of the global route stage, up to the report after the full
route and before its repair, ran on the third run's database (scratch
copies of flow/top/global_route.tcl, uncommitted), each with one change:

* ``-critical_nets_percentage 10``: -612.4 ps, hold -105.2 ps at SS, 776
  pins over the slew limit and 195 overflowing gcells, the third run's
  figures to the last digit, so the option changed nothing here.
* ``-use_cugr``: 4,741 overflowing gcells, -2,791.9 ps and hold -185.5 ps
  at SS, 1,310 pins over the slew limit.

* the clock nets on M4 to M7 instead of M6 and M7 (``set_routing_layers``
  after the stage's load): -145.0 ps and hold -24.9 ps after the first
  route, -600.3 ps and hold -60.0 ps after the full route, 197
  overflowing gcells. The worst path was then a top register's
  ``cfg_symbol`` output into a partition, whose net the rounds against
  overflow had made 62.8 fF (833 ps of slew at the register) after the
  first route's repair had left it short; the detours of the full route
  lengthen data nets too, not only the clock feeds.

None was taken.

On the signed-off partition's views
-----------------------------------

``make top-global-route`` ran once more in the project's own build folder,
from synthesis, on the flow of 6f01c10 (the third run's flow), the top RTL
of ee55040 and the views of the signed-off partition
(runs/2026-12-27-partition-eco-second.rst), at four threads. Figures at SS
on estimates, as above:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - other
   * - ``10_timing``
     - -2.3 (TNS -8.7)
     - +15.1 at SS, +14.7 at FF
     - 35,297 cells
   * - ``11_hold``
     -
     - FF setup +122.4
     -
   * - first route (3 rounds), before repair_design
     - -73.7
     - -4.2
     - 238 pins over the slew limit
   * - full route (15 rounds), before repair
     - -526.7
     - -43.0
     - 872 pins over the slew limit, 25 over capacitance, 157 overflowing
       gcells

The worst paths after the full route: the top's ``cfg_symbol`` registers
drive nets of 58 to 66 fF into the partitions (QN slew 862 ps, -449.4 ps),
and carrier 0's lone wait (``lone_age_q`` into the join's enable, through a
NAND3 driving 49 fF at 385 ps of slew) reaches the join's half registers at
-427.5 to -408 ps, launched 100 ps after their capture. Both nets were short
on the first route; the rounds against overflow lengthened them. The
stage's setup repair stood at -440.3 ps (``axi_rdata[14]``, 2,226 failing
endpoints, TNS -31,202 ps) after 693 passes and 1,652 s of the stage, and
was stopped by its process id.

.. image:: beamspace_combiner_signed_views_placed.png
   :width: 720

The top on the signed-off partition's views at ``11_scan_hold`` (drawn by
flow/top/image.tcl from the project's build after its hold stages were
built again on 9d59d4f, byte for byte the databases of the run above): the
eight partitions and the top's own cells in the channels between and
around them.
