Partition, repair before and after the route
============================================

The third pass's final database missed sign-off on slack (setup -25.7 ps,
hold -10.7 ps at FF) and slew (247 pins), and the ECO's repair step that
was meant for these could not route (DRT-1231). This record follows the
misses back to the stages that should have caught them, gives what was
changed and the runs made on the third pass's placement, and ends with the
ECO's repair step routed in full. Every slack here is an OpenSTA figure on
the typical-only SRAM model, on global route estimates or on the flow's own
extraction, and so an estimate unless a row names a sign-off run.

Where the misses came from
--------------------------

Probes on the third pass's ``10_global_route`` database, read by OpenROAD
sessions run by hand:

* Slew. On the global route's own estimate 73 pins were over 320 ps at SS,
  the worst the same pin and nearly the same figure as after routing
  (``_76038_/B``, 681.2 ps estimated, 673.7 ps routed). The global route
  stage ran no slew repair at all. ``repair_design -slew_margin 30`` there
  took 52 s and left 13 pins over.
* Clock leaves. 504 clock pins read over 55 ps at TT on the same estimate
  (361 on the routed wires), so the leaves that the ECO's clock step sized
  and cut after routing could be mended before the hold repair, which the
  clock step had undone (bank 2's SRAM clock moved after its hold repair).
* Setup. The relay's ``middle_tag`` loop read +10.3 ps there and -25.7 ps
  routed. A setup repair with a 35 ps margin took it to +34.9 ps in two
  minutes.

Changes
-------

* ``10_clock_leaves`` (new stage, 2ff651e): a global route, then the clock
  drivers over 55 ps at TT go up a size and the leaves still over are cut
  at their widest gap (``flow/clock_slew.tcl``, the code that the ECO's
  clock step used). Done in the global route stage's own session first,
  every repair after the edits stopped with ``EST-0104`` (inconsistent
  parasitics state). A probe showed the same repair passing in a second
  incremental session without the edits and failing with them, so the
  edits get a database of their own. 30 drivers resized, 3 leaves cut,
  504 pins down to 14 on the next stage's global route. Clock sinks at SS
  258.4 to 335.4 ps, mean 285.6 ps (third pass 268.5 to 352.4 ps, mean
  285.6 ps).
* ``10_global_route`` (101dc2e, 7b9b49b): each round repairs slew
  (``repair_design``, 20 ps margin), setup with a 40 ps margin (10 before),
  hold in the functional mode at FF and TT with 15 ps, and the shift mode's
  zero input delay with no margin. Rounds after the first and the final
  guides start from a fresh global route.
* ``10_route_repair`` (new stage, 870e048): the global route stage's last
  route is made again, repaired once more, and only the changed nets are
  routed again for the detailed route's guides.
* ECO repair step (d7a56f8, 43cbedf): the whole block is routed again from
  a fresh global route, and the step joins the chain between the clock step
  and the check.

The global route's estimates swing by 100 ps
--------------------------------------------

The first run of the new rounds (hold in both modes with a 15 ps margin)
ended at -87.0 ps at SS on the relay's inputs, each through an HB3 hold
cell and a BUFx3 hold cell that drove 26.5 fF. Its detailed route started
from the chain and was stopped by its process id. A fresh global route of
the same database read +8.9 ps on that path and -30.2 ps at worst
(``in_data_q[141]``), and the relay input's skid register read +85.7 ps of
hold at FF: the margin on the shift mode's inputs had padded far more than
either mode needs. Hence the second form of the rounds.

The second run shows how far the global route's estimate moves between
routes of nearly the same placement:

.. list-table::
   :header-rows: 1

   * - point in the stage (flow of 7b9b49b and 870e048)
     - setup at SS
     - hold at FF
   * - before any repair
     - -75.1 ps
     - -48.7 ps
   * - round 1, after its incremental route
     - +0.9 ps
     - +9.9 ps
   * - round 2, fresh global route
     - -103.0 ps
     - -38.6 ps
   * - round 2, after its incremental route
     - -2.6 ps
     - -35.1 ps
   * - final fresh global route (``10_global_route``)
     - +0.9 ps
     - -3.0 ps
   * - the same database routed again (``10_route_repair``)
     - -0.4 ps
     - +8.1 ps
   * - after its repair, before its incremental route
     - +20.3 ps
     - +15.0 ps
   * - after its incremental route
     - -85.3 ps
     - +13.8 ps

The hold misses of the final fresh route are clock skew: two neighbouring
registers of the DFT's abort chain sat on leaves 50 ps apart at FF
(161.0 and 211.4 ps). The last setup miss is a DFT adder path whose launch
register drives 12 fF at 153.8 ps of slew. Each global route changes the
wires of enough clock and signal nets to move both by tens of picoseconds,
so no single estimate decides a detailed route. The detailed route started
from the chain at -85.3 ps on the global route's wires, against the -15 ps
that the flow aims for before routing; it was left to run, since the
repair after routing works on extracted wires and the estimate had moved
by 100 ps twice within the hour.

After the route
---------------

.. list-table::
   :header-rows: 1

   * - point (flow of 870e048 to 43cbedf)
     - setup at SS
     - hold at FF
     - clock pins over 55 ps at TT
     - pins over the slew or capacitance limit
   * - third pass, ``11_detail_route``, own extraction
     - -25.7 ps
     - +4.5 ps
     - 361
     - 220
   * - this pass, ``11_detail_route`` (3,037 s, 0 violations)
     - -40.7 ps
     - -7.5 ps
     - 18
     - 94
   * - this pass, ECO clock step (1,539 s, 74 nets routed again, 0 violations)
     - -99.1 ps
     - -0.3 ps
     - 6
     - 35
   * - this pass, ECO repair step, whole block routed again (5,769 s, 2 violations)
     - -90.6 ps
     - +1.5 ps
     - 4
     - 133

The clock step resized four drivers and cut three leaves. Its placement
found no site for one new cell among the locked ones (DPL-0036) and freed
3,182 cells around the changes, and the moves cost setup: the worst path
runs from ``in_data_q[84]``, whose output drives 15.7 fF at 201.5 ps of
slew into an INVx1, through a ripple of ten MAJ cells in the DFT.

The top on a stale view
-----------------------

A top run from synthesis (flow of 101dc2e, in a build folder of its own)
read -285.9 ps at its global route, on the partitions' scan inputs in the
functional mode, against -274.5 ps before repair on the same partition
database in the previous session. The copied build folder held the final
database without its DEF, and the view script took a routed source to be
one with a DEF beside it, so the SS view was written on placement
estimates with an ideal clock: ``scan_in[15]`` took a setup of 206.6 ps
there against -50.4 ps in the routed view. The script now knows a routed
source by its wires and stops on a final database without any (59c1fbd).
The run's figures are not used. Its other worst interfaces were the
fronthaul ready inputs (-212.5 ps, an HB4 hold cell of 111.8 ps at the
port and the join's registers clocked 100 ps before the port budget's
reference) and the configuration outputs (-48.9 ps).

The repair step, routed in full
-------------------------------

The repair step ran in the chain on the clock step's extraction (flow of
43cbedf). ``repair_design`` put 560 buffers on 569 nets, the hold repair 40
hold cells (it stopped at +8.2 ps against its 10 ps margin), and the setup
repair reached +20.9 ps by resizing 18 cells. Placement found no site for
a new cell among the locked ones and freed 36,408 cells. The fresh global
route of the whole block ended with 173 overflow (3 horizontal and 5
vertical at most in one gcell), and the detailed route ran its 64 rounds
and stopped at two M2 spacing violations at macro edges::

   violation type: Metal Spacing
     srcs: inst:u_table_port.u_steering_b.u_macro net:net10095
     bbox = (46.7510, 38.2500) - (46.7640, 38.2680) on Layer M2

and the same at bank 0 of half 1 (199.89, 33.16 um). So the router no
longer stops with DRT-1231, but the new route undoes the repair: on its own
extraction setup reads -90.6 ps at SS. The worst path is bank 0's chip
select, from ``half_state[1][0]`` through two HB3 hold cells (88.5 and
102.4 ps) and a NAND2x1 whose routed output wire to the macro took 251.6 ps.
The hold cells serve the SRAM's hold at FF, and the long wire into the
macro is the new route's.

A whole sign-off run of this pass was started and stopped by its process
id after the repair step's figures were read, to land within the session.
So the last whole sign-off run of the partition stays the third pass's
(c9456fa, SIGNOFF OPEN on slack and electrical).

What this pass leaves
---------------------

* The changes before the route did what they were for: the routed clock
  pins over 55 ps at TT went from 361 to 18 and the slew pins from 220 to
  94. Setup did not follow, because each new global or detailed route of
  the block moves the worst setup path by tens of picoseconds, and any
  repair is judged on wires that the next route replaces.
* A repair after routing has to keep the wires that it was judged on. The
  incremental route that does so works for the clock step (74 nets, no
  violations) and stopped with DRT-1231 for the repair step's 1,925 nets;
  routing everything again avoids DRT-1231 and loses the repair. Next:
  a repair step small enough for the incremental route (slew by resizing
  and hold cells only where the extraction asks, no wire-length buffering,
  no 36,000 freed cells), and the global route's variance at its cause,
  the crowded band below the banks' read gap.
* Two M2 spacing violations at macro edges came back in the full reroute,
  after the placement freed cells near the macros.
* Not run: a whole sign-off run of this pass, the partition's views from
  it, and the top on them.

The layout of this pass's final database (after the repair step's full
reroute) is runs/beam_partition_route_repair_routed.png, written by
``flow/image.tcl`` from ``13_final`` of the chain of 43cbedf and scaled to
40% with ImageMagick's ``convert -resize 40%``.
