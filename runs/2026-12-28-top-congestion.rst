Top, congestion in the row channel below the north row and at the joins
=======================================================================

The top's last global route (runs/2026-12-27-top-route-wires.rst, last
section) read -526.7 ps at SS after its 15 rounds against overflow, against
-73.7 ps after its first three, and 157 gcells still overflowed. Every
figure here is OpenSTA's at SS on global route or placement estimates, with
the signed-off partition's views and the typical-only SRAM model, so every
one is an estimate.

What the rounds against overflow did
------------------------------------

A scratch copy of the global route stage, without its repairs, routed that
run's ``11_scan_hold`` twice: once with three rounds and once afresh with
fifteen, writing the guides of each. After three rounds the router's layer
table showed 6,199 overflow (4,963 on M6), almost all of it horizontal and
inside the partitions' outlines, where M2 to M6 have no capacity: in the
east partitions' last 30 um beside the joins, and in the west partitions
and the row channel below the north row between x = 50 and 150 um. After
fifteen rounds, 712 nets had guides more than 50 um longer than after
three, and the longest had grown by 300 to 380 um, the width of a
partition: they no longer cut through one and went round it instead. The
worst paths on the second route::

  cfg_symbol[32] -> u_part_c2_p0/cfg_symbol[4]               -524.3 ps
      QN drives 60.9 fF at 801 ps of slew, a net of 20 um between its pins
  u_join_c0.lone_age_q[2] -> u_join_c0.half1_data[72]        -374.3 ps
      lone_age_q in the row channel at y = 83 um, its gates in the east
      channel at y = 53 um, 46.3 fF at 448 ps of slew
  u_join_c1.u_slice_in1...main_cleared_q[8] -> discard_count  -208.9 ps
      the discard logic spread along the row channel from x = 428 to 609 um

The grown nets had their pins in two places: in the row channel below the
north row between x = 28 and 210 um (the control registers), and in the row
channels' east ends, where the joins' input slices stand.

``flow/top/channel_demand.py`` (new) counts, for each line 10 um apart
across a channel, the nets that have pins in the channel on both sides of
it. On that ``11_scan_hold``, 459 nets crossed x = 90 um in the row channel
below the north row, against 504 horizontal tracks there after the router's
adjustments (M2 less 0.5, M4 and M6 less 0.1), with pin access and local
wiring still to come out of the same tracks. No other channel came within
half of its tracks. At the east edge the counts were low (at most 272 nets
across any line of the east channel, against 610 upright tracks); there the
overflow came from each carrier's join inputs and fronthaul outputs sharing
one band of the east channel, 28.5 um high, at the heights of the east
partition's stream pins, since the fronthaul pins stood at those heights
too.

Changes and trial builds
------------------------

Two changes were made, each aimed at one of the two places:

* The control registers' fence takes the west end of the row channel below
  row 2 as well as that below the north row (``control_rows``), and global
  placement no longer blocks it. The control unit's 4,800 cells then spread
  over two row channels joined by M7 over the partitions, the layer with the
  most room at the top (9.5% used).
* The fronthaul pins keep their order but spread over the carrier's whole
  stretch of the east edge, from the middle of the channel below its row to
  the middle of the channel above (flow/top/floorplan.py). The join's output
  registers already lie over the whole stretch in the order of their pins
  (flow/top/join_enables.py), so each now has its pin at its own height, and
  the band at the partition's stream pins carries only the join's inputs.

Three builds ran from synthesis to the global route stage
(``make THREADS=4 top-global-route``), side by side in separate build
folders, on the flow of this record's first commit with these settings:

.. list-table::
   :header-rows: 1

   * - build
     - A
     - B
     - C
   * - control rows
     - 1, 2
     - 1, 2
     - 0, 1, 2
   * - fronthaul pins
     - at the stream pins' heights
     - spread
     - spread
   * - ``join_spill_x``
     - 430 um
     - 430 um
     - 500 um
   * - ``10_timing``
     - -23.5 ps
     - 
     - 
   * - first route (3 rounds)
     - -74.4 ps, hold -43.7 ps
     - -113.8 ps, hold +7.3 ps
     - -79.0 ps, hold +5.2 ps
   * - full route (15 rounds)
     - -214.3 ps, hold -8.7 ps
     - -114.6 ps, hold +10.2 ps
     - -121.8 ps, hold +4.8 ps
   * - router's final table, total overflow
     - 184
     - 0
     - 0
   * - gcells in the congestion report
     - 9
     - 114
     - 278
   * - after the stage's repair
     - -118.7 ps (TNS -20,796 ps), hold +15.4 ps
     - -0.4 ps, hold +15.6 ps
     - -32.9 ps, hold +17.0 ps
   * - stage time
     - 1,654 s
     - 546 s
     - 
   * - the most nets across a line of the row channel below the north row
     - 
     - 293 (x = 70 um)
     - 

On A the worst paths after the full route were all join 0's lone wait into
its enable (``lone_age_q`` driving 34.5 fF at 329 ps of slew, -214.3 ps);
the control registers no longer showed. B, with the spread pins, read
-0.4 ps after the repair, with every interface above zero. C, with the
control registers in the third row channel as well and the joins held
closer to the east edge, overflowed more and read -32.9 ps, so B was taken.

The overflow gate
-----------------

On B the router's final table showed no overflow on any layer, but its
congestion report listed 114 gcells, which the stage's gate counted, so the
detailed route would not have started. Read against the guides that the
stage wrote: 82 of the 114 lie inside a partition's outline, where no guide
of any net that they name runs on any layer; 27 lie at the east end of the
row channel below row 2, over by one track on the two-dimensional grid, with
the named nets' guides there; the other 5 lie inside a partition's outline
where a guide of a net that they name does run. The gate
now takes the router's final table (``count_overflow`` in
flow/top/common.tcl) and writes the report's gcells beside it. Fed a log
with a total of 184 (build A's), the gate as first committed read 1, since
Tcl takes a whole expression as non-greedy when its first quantifier is; a
nonzero total still stopped the detailed route, and the zero of these builds
was read right. The mended gate reads 184 there, 0 on a table of zeros, and
stops with an error on a log without the table (scratch tests of the
procedure). The mend changes flow/top/common.tcl, an input of every top
stage, so ``make`` builds the top again from synthesis; the databases in
this record come from the procedure before the mend, and no rebuild has been
run.

Two router settings were tried on B's ``11_scan_hold`` with scratch copies
of the stage: 30 rounds instead of 15 changed nothing (the rounds stop once
the table shows no overflow: 114 gcells, -0.4 ps), and no adjustment on M7
left 104 gcells and -10.7 ps after the repair. Neither was taken.

The project's own build then ran from synthesis on 1b1ac3f
(``make THREADS=4 top-global-route``) and gave B's figures to the digit:
-113.8 ps and hold +7.3 ps at SS after the first route, -114.6 ps after the
full route, -0.4 ps and hold +15.6 ps after the repair, no overflow in the
router's table, 114 gcells in its report, 624 s for the stage.

.. image:: beamspace_combiner_control_rows_placed.png
   :width: 720

The top at ``7_detail_place`` on 1b1ac3f (flow/top/image.tcl): the control
registers in the west halves of the row channels below rows 2 and 3 and of
the north channel, the joins in the east channel and the row channels' east
ends.

After the global route
----------------------

``12_route_hold`` (hold at FF on the global route's wires, 579 s on the
trial build) lifted hold at FF from -16.6 to +14.9 ps, with setup at FF at
+142.8 ps. Read again at SS on a fresh global route (flow/top/route_check.tcl,
run by hand beside the detailed route), the top then stood at -182.5 ps
(TNS -2,806.5 ps, 56 endpoints), hold +4.9 ps:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
   * - ``scan_in`` ports into the row 2 partitions' scan inputs
     - 18
     - -182.5
   * - join 3's lone wait into its discard count
     - 16
     - -77.5
   * - ``sample_first`` into the symbol numbering
     - 6
     - -70.7
   * - ``core_phase``, ``fh2_ready``, the status snapshot into ``axi_rdata``
       and six more
     - 16
     - -49.0

The first are the FF stage's own work: an HB4xp67 at the port drives the
170 um wire up to the partition (14.8 fF, 352 ps of slew, 245 ps at SS),
because that stage sees FF alone. These misses are what the ECO stages
after the detailed route are for.

Detailed route and a first sign-off reading
-------------------------------------------

``make THREADS=4 top-route`` then ran the detailed route (twelve threads,
at most 20 rounds) in 8,518 s; ``make top-final top-gds`` followed in about
two minutes. The violations by round::

  11,711  1,978  1,620  221  83  33  32  32  27 (rounds 9 to 18)

The 27 left are 25 shorts and 2 spacing errors. Seven of the joins' stream
inputs at the east partitions' east pins (x = 599.3 um, one or two a
carrier) are reached by a via stack M4-M5-M6 whose pads lie 0.06 um west of
the pin, inside the partition's obstruction, three shorts a pin, and one
more such stack, of another net, stands on an unused ``pass_out`` pin of
``u_part_c3_p1`` (four shorts). The
two spacing errors are M2 wires against the west edges of ``u_part_c1_p0``
and ``u_part_c3_p1``. The fifth pass left the same kind of short at six
pins, before the abstract's pins had openings on their own layer; the
openings do not reach M5 and M6, where the partition has its straps.

``signoff run --only parasitics,corners,slack,clocks,electrical,routing``
on this ``6_final`` (flow of 1b1ac3f, the partitions as their views)
gave the first routed and extracted figures of the top on the current RTL:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, func, SS
     - -227.5 ps (``scan_in[141]`` into ``u_part_c2_p1``), 301 endpoints,
       TNS -6,987 ps
   * - hold, func, FF
     - -56.1 ps (a top scan chain from ``g_join_reset[3].reset_n_q`` in the
       row channel below the north row to a table register in the north
       channel, whose clock comes 117 ps later), 488 endpoints
   * - hold, shift, FF
     - -56.1 ps, 508 endpoints; output hold on ``axi_rdata[21]`` -36.1 ps
   * - electrical
     - 123 pins over the slew limit at SS (worst 824.5 ps on a table
       register's scan input behind a hold cell), 2 over capacitance (hold
       cells)
   * - routing
     - the detailed route's 27: 25 shorts on M4 to M6 (one of them between
       two nets, at the unused pin) and the 2 M2 spacing errors
   * - parasitics, corners
     - pass

The fifth pass, on older RTL and views, read -353.7 ps and -40.5 ps. The
misses are those that the ECO stages after the detailed route
(``13_eco_hold_ff`` to ``13_eco_route``) exist for: hold in both modes on
the extracted wires, then slew and setup at SS, with an incremental route.
They were not run, and neither were sign-off's drc, lvs, power and ir. The
clocks check had run for 40 minutes (its SS audit of both modes) when the
run was stopped by its process id before landing, so it gave no figure.

.. image:: beamspace_combiner_control_rows_routed.png
   :width: 720

The routed top (``14_final`` on 1b1ac3f, flow/top/image.tcl, M2 to M7): the
control unit's north-south wires run on M7 over the west partitions, and the
fronthaul pins stand along the whole east edge.
