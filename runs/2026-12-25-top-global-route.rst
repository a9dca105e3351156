Top, overflow and the joins at the global route
===============================================

The top's global route of the 19c819a flow overflowed, so the detailed
route could not start, and it read -124.9 ps of setup at SS (``fh1_ready``
into a join) and -7.4 ps on ``streams to joins``. We read the congestion
report, the router's per-layer usage and the layout around each hot gcell,
fixed each cause in the flow and ran the top from global placement to
``12_global_route`` at 4 threads, on the second pass's partition views.
The partition's abstract was written again from the same database with pin
openings, so these runs start from a new synthesis check and floorplan. The
RTL is unchanged.

Every slack here rests on global route wires, the partition's views and the
typical-only SRAM model, so it is an estimate. ``12_route_hold`` ran on the
best run only, and the detailed route was not run.

Overflow
--------

The router's total of 268 lay almost all in its layer table, not in the
congestion report::

   M6              992544        153670           15.48%             3 /  0 / 17
   M7             3514214        363844           10.35%             0 / 11 / 250

Reading the usage of each gcell back from the database put the M7 overflow
in 135 gcells at the clock taps, up to 20 nets on 9 tracks (151.05, 3.99 um),
and every net there was a ``clock_pad_*`` net. The balance script stacks a
group's padding buffers on its tap, and the router keeps a clock net that
reaches no register to M6 and M7. Routing those nets as signal nets did
nothing, because the router takes its clock nets from the timer::

   [INFO GRT-0019] Found 1338 clock nets.

so the padding chains now run in a line along their channel, one buffer a
micron (``flow/top/clock_balance.tcl``). The first global route then read 14
on M7, and 0 once the join trees below were fixed as well.

The congestion report's gcells lay in the control registers' stretch of the
row channel below the north row, at x = 88 um, beside the table pins of
``u_part_c2_p0``::

   comment: capacity:22 usage:23 overflow:1
   bbox = (87.7800, 238.8300) - (88.3500, 239.4000) on Layer -

The cells there filled 33% of the channel after placement and 48% after
hold repair. Each crossing from the control clock (``staging_q``,
``next_state``, ``kept_high_q`` into the core clock's table and symbol
registers) had taken a chain of 11 or 12 BUFx2, over 1,100 of them in the
channel's west 100 um, 13,820 over the whole top. Hold repair now may use
the HB delay cells, which the kit's rules otherwise bar: in run D it placed
5,969 HB4xp67, and the stretch was 42% full. One of the three runs with
this change (C) still overflowed one gcell there by one.

Joins
-----

With the partition's view the balance lands every group at about 624 ps at
placement, and on the global route's wires the joins' registers arrive within
about 20 ps of the mean (``reports/12_global_route.latency.txt``, a new
report of the stage). The stage had read its SDC before any parasitics, so
the port budgets counted from a reference register chosen on bare cell
delays. It now reads the SDC again on the routed wires. What remains between
the reference and the join on the ready path (702.7 against 614.7 ps) is the
5% derate, early against late, on 650 ps of insertion, which sign-off counts
the same way.

The ready's worst path had a leaf that stood 100 um from its 12 loads, 206 ps
of wire. ``flow/top/join_enables.py`` now moves every leaf and root to the
middle of its loads once the other moves are done, and cuts a leaf's loads
to at most 12 within 25 um. The two valid inputs of each join get trees the
same way, which takes out the placement buffers of 59 and 71 loads on
``out_valid``.

Runs
----

==== ========================================================== ============ ============ ========== =========== ========
run  change                                                     overflow,    WNS before   WNS (ps)   TNS (ps)    cells
                                                                report/table repair (ps)
==== ========================================================== ============ ============ ========== =========== ========
19c  19c819a flow, old abstract                                 2 / 268      -267.8       -124.9     -61,554     42,805
A    padding nets as signal nets, SDC read again, valid trees,  8 / 198      -295.9       -163.9     -46,961     43,199
     leaves of 12 loads
B    A and HB hold cells                                        5 / 188      -296.2       stopped\*              35,677\*\*
C    B, padding chains in a line, leaves to their loads         1 / 60       -409.9       stopped\*
D    C, leaves within 25 um, six balance rounds                 0 / 0        -213.8       -185.6     -15,392     35,311
D2   D, hold cells held during the setup repair                 0 / 0        -213.8       -201.8     -170,300    35,311
==== ========================================================== ============ ============ ========== =========== ========

\* The setup repair stood at -162.7 ps (B) and -134.5 ps (C) after 40 and
20 minutes, and both runs were stopped. Their overflow is the first global
route's. \*\* At ``11_scan_hold``.

Hold of run D, on the global route's wires:

=============================== ============== ==============
stage, corner                   19c819a        D
=============================== ============== ==============
``11_scan_hold``, FF            +15.0 ps       +15.0 ps
``12_global_route``, SS         +9.9 ps        -56.6 ps
``12_route_hold``, FF before    not run        -89.7 ps
``12_route_hold``, FF after     not run        +15.0 ps, 124 HB4xp67
``12_route_hold``, overflow     not run        0
=============================== ============== ==============

Worst path of each interface at the global route, after its repair:

======================== ========== ==========
interface                19c819a    D
======================== ========== ==========
samples in               176.0      134.1
samples to partitions    206.8      237.9
partition to partition   73.0       58.5
streams to joins         -7.4       135.4
fronthaul out            178.1      175.1
fronthaul ready          -124.9     -71.9
AXI in                   591.2      516.7
AXI out                  436.7      519.4
symbol strobe in         172.0      184.1
configuration out        166.7      159.4
tables out               -63.0      -59.4
tables and status in     225.0      232.7
======================== ========== ==========

What is left
------------

* Setup at SS is -185.6 ps, far from the -15 ps that the detailed route
  needs. The worst path is inside a join: the input slice's
  ``skid_valid_q`` selects 145 main-register bits through placement
  buffers of 63, 110 and 118 loads (390 ps), the same kind of net that the
  valid trees now cover. The ready path misses by 71.9 ps: its root drives
  15 leaves across the join (165 ps to the farthest). ``tables out``
  (-59.4 ps) is the column's write data broadcast from the north channel
  to four rows.
* Run D's setup repair at the global route swapped 15 HB4xp67 on crossings
  from the control clock for BUFx4 and BUFx6f, and hold at SS fell to
  -56.6 ps (TNS -102.2 ps). Holding every hold cell during that repair
  (run D2) kept hold at +2.3 ps but left setup at -201.8 ps and TNS at
  -170,300 ps, because the HB4xp67 at each ``fh`` ready port (67 ps at SS,
  where two BUFx2 had taken 34 ps) then stays on the ready path, so the
  flow keeps run D's repair. Hold repair at SS after the setup repair, and
  a lighter cell at the ready ports, were not tried.
* Control clock insertion is still 470 to 580 ps at placement against the
  specification's 420 ps, while the core's registers sit at about 624 ps.
  That gap is the hold delay that every crossing from the control clock
  into the core clock carries.
* Not run: the detailed route, extraction and sign-off, hold in the shift
  mode on the global route's wires, and hold at SS after ``12_route_hold``.
  Runs B and C were stopped in their setup repair, and run A's padding
  change had no effect and is not kept.

Second round: the joins' selects, the table requests and hold at SS
===================================================================

We took run D's remaining items in order of size and ran the top with
``make top-route-hold THREADS=4 -o build/beam_partition/13_final.odb`` from
global placement (run F), on the same partition views. The RTL is
unchanged. Every slack here rests on global route wires, the partition's
views and the typical-only SRAM model, so it is an estimate.

Skid select
-----------

The worst path of run D started at a slice's ``skid_valid_q``, which selects
the skid register for all 145 main register bits. Timing-driven placement had
buffered its net as a chain, each buffer feeding its loads and the next::

   63   80.9   21.2   26.8  916.1 v place3462/Y (BUFx6f_ASAP7_75t_SL)
  110  103.3  113.8  390.0 1306.1 v place3461/Y (BUFx10_ASAP7_75t_SL)
  118  109.0   90.0  154.9 1461.0 v place3460/Y (BUFx10_ASAP7_75t_SL)

``flow/top/join_enables.py`` now gives the nets that each slice's
``skid_valid_q`` reaches a planned tree, as it does for the two valid
inputs. A register's own net stays open, because the scan chains are
stitched onto it later in the same stage (our first try marked it dont_touch
and stopped with ODB-0373). None of these paths is in the worst list of
run F.

Ready trees
-----------

The ready's root drove 15 leaves, three of them 130 um away in the row
channel, where global placement puts part of each slice. Leaves that lie more
than 30 um from every leaf of the root's own cluster now hang on a branch
buffer (BUFx12f) in the middle of their cluster. In run F the far path reads::

  13   59.6   24.5   38.4 1389.8 v join1_enable_853_root/Y (BUFx16f_ASAP7_75t_SL)
   3    7.9   24.8  125.3 1515.1 v join1_enable_853_branch_0/Y (BUFx12f_ASAP7_75t_SL)
  12    9.2   13.7   23.6 1538.7 v join1_enable_853_leaf_0/Y (BUFx12f_ASAP7_75t_SL)

so the long wire moved from the leaf's input to the branch's, and its delay
stayed. The ready path read -93.7 ps, against -71.9 ps in run D, where the
setup repair had also put a BUFx6f in place of the HB4xp67 at the port. The
root nets are dont_touch, so the repair could not buffer that wire. Run H
(from run F's ``11_scan_hold``) opens the 36 root nets to the setup repair
at the global route and holds them again after it. The repair then split
the root's loads (13 to 8, 59.6 to 42.7 fF) but put no repeater on the
wire, and the branch still took 103.9 ps. WNS rose to -74.0 ps and TNS fell
to -14,374 ps.

Table requests
--------------

The table registers of each column drive the same ``tbl_*`` pins of its four
partitions. Timing-driven placement had buffered these nets while the
registers stood further west, and the fence step then moved each register
to the control registers' stretch of the north channel without its buffers.
Run D's worst table path ran from the register at x = 308 um west to a
buffer at x = 104 um, back east to x = 308 um, and only then south::

   net3529 loads 1 <- place3529 BUFx3_ASAP7_75t_L 104.382 318.06
   net3528 loads 1 <- place3528 BUFx3_ASAP7_75t_L 235.602 318.06
   u_..._request_data_q[31] loads 2 <- _24126_ INVx4_ASAP7_75t_R 308.448 317.79

``flow/top/table_chains.py`` runs after the join trees. For each of the 150
request nets that all four rows share, it removes the buffers between the
register and the pins, moves the register and its inverter to the north
channel straight above the north row's pin, and puts one BUFx4f in the
channel above each lower row, above its pin, driving that pin and the next
buffer down. The wire between them crosses a partition on M7. The long wire
moves to the register's input, a crossing from the control clock that needs
hold delay anyway. ``tables out`` went from -59.4 to +174.4 ps. Our first
version left the registers where they were, and the stale buffers ahead of
the chain kept the path at -214.1 ps at detailed placement.

Hold at SS
----------

The global route stage now repairs hold at SS after its setup repair, with
the HB cells allowed. In run F the setup repair did not swap the crossings'
hold cells, and the repair found nothing to do (``RSZ-0033``): hold at SS
read +15.5 ps. It stays as a guard against run D's -56.6 ps.

Runs
----

==== ================================================= ========== ========== ========== =========== ========
run  change                                            overflow   WNS before WNS (ps)   TNS (ps)    cells
                                                                  repair (ps)
==== ================================================= ========== ========== ========== =========== ========
D    previous round (8047e71)                          0          -213.8     -185.6     -15,392     35,311
E    skid trees and branches, no table chains          1\*        -266.6     stopped\*\*
F    E and the table chains (977c659)                  0          -240.2     -93.7      -10,824     35,827
G    F with the routed mix of wire RC at placement     stopped\*\*\*
H    F, root nets open to the setup repair (9e1da79)   0          -240.2     -74.0      -14,374     35,917
==== ================================================= ========== ========== ========== =========== ========

\* At the first global route, one gcell at the partition's east edge.
\*\* Its repair stood at -124.5 ps after 16 minutes and was stopped. We read
its ``11_scan_hold`` database at SS on a fresh global route instead: the
ready's worst path carried an HB4xp67 at the port (113.2 ps at SS) and the
skid data enable's branch 164.2 ps of wire.
\*\*\* Signal wires at placement as the layer mix of run F's global route
(21.9 ohm/um, 0.168 fF/um, weighted by the router's demand per layer) in
place of M6. ``10_timing`` read -22.9 ps against -35.7 ps with nearly the
same cells (32,915 against 32,857). It was stopped for run H.

Hold repair after the global route
----------------------------------

``12_route_hold`` of run F found the fh ready ports' output registers short
at FF (-14.0 ps at ``fh2_user[13]``, -16.6 ps worst, TNS -645.6 ps) and
inserted 271 hold cells: hold at FF +15.0 ps, overflow 0, 36,098 cells. The
stage reads FF alone, so we read its database at SS on a fresh global route
in a separate OpenROAD run, with no repair. Setup there is -262.8 ps, TNS
-208,859 ps, because the repair put one HB4xp67 at each ``fh{c}_ready`` port,
ahead of every slice register::

   1    1.5   46.7  116.5 1246.8 v hold14255/Y (HB4xp67_ASAP7_75t_R)
  26   85.8   30.5   48.3 1525.1 v join1_enable_1195_root/Y (BUFx24_ASAP7_75t_SL)
   3    9.7   31.1  175.3 1700.3 v join1_enable_1195_branch_0/Y (BUFx12f_ASAP7_75t_SL)

The same read gives hold at SS +15.1 ps and no other interface below
+58 ps. Run H2 (run H's global route) holds the ready ports' logic during the
hold repair, so that the output registers' delay goes on their own gates. Its
walk stops at any net that reaches a register, so it held only the first
21 nets behind the ports. The repair found 668 endpoints inside the 15 ps
margin and inserted 842 hold cells (271 in run F): hold at FF +15.0 ps, and no
hold cell at any ``fh{c}_ready`` port, where run F had one at each. Read at
SS the same way, setup is -161.1 ps (TNS -68,955 ps) against run F's
-262.8 ps, now at ``fh2_ready`` into the join's ``half0_valid``, and hold at
SS +7.9 ps.

What is left
------------

* Setup at SS at the global route is -74.0 ps (run H), all of it on the
  ready paths into the slice registers that global placement put in the row
  channel west of each join. On the worst path the port's budget leaves
  362 ps, of which the six gates of enable logic take 183 ps and the root's
  wire to the far branch 104 ps, and the 5% derate on about 650 ps of
  insertion costs 87 ps between the reference and the capture clock. The
  next step is a repeater on that wire planned in the trees (the setup
  repair split the root's loads but put none there), or the slices kept out
  of the row channel, and a lower insertion delay (T2).
* The hold delay that the output registers need at FF makes the same paths
  worse at SS. Held at the port it costs 116.5 ps there; spread over the
  registers' own gates (run H2) it costs 571 more cells.
* ``axi_rdata`` reads -16.1 ps at the global route (a snapshot register to
  the read data register on the control clock).
* The control clock's insertion (T2) was not changed.
* Not run: the detailed route, extraction and sign-off, and hold in the
  shift mode on the global route's wires. Run G's wire estimate was not
  carried to the global route.


Third round: the far branch and the route's hold repair
=======================================================

Two items of the second round were taken up: the root's wire to a far
branch on the ready path (103.9 ps in run H), and the setup at SS that the
route's hold repair at FF gives away (-74.0 to -161.1 ps in run H2). The
RTL and the partition views are unchanged. Every slack here rests on global
route wires, the partition's views and the typical-only SRAM model, so it is
an estimate.

The route stage's session loads FF alone, so its report never shows SS
setup. ``make top-route-hold`` now also runs ``flow/top/route_check.tcl``,
which reads ``12_route_hold`` at SS on a fresh global route, without repair,
into ``reports/12_route_hold.ss.*``. It is the read that runs H2 and F were
judged by, now part of the flow.

Branch halfway along the root's wire (run I)
--------------------------------------------

In run H the far branch of ``join1_enable_853`` stood at the middle of its
leaves, at (517, 162) um in the row channel above carrier 1, and the root at
(600, 112) um in the east channel, so the whole 130 um wire round the
partition's corner hung on the root's net. We moved each branch halfway along
the path from the root, on the side of the corner that lies outside the
partitions, and ran ``make top-route-hold THREADS=4 -o
build/beam_partition/13_final.odb`` from ``5_global_place``. The branch then
stood at (581, 162) um. At the global route, setup read worse::

   SS setup_wns_ps -253.8 hold_wns_ps 14.5 hold_tns_ps 0.0     (before the repair)
   SS setup_wns_ps -103.4 hold_wns_ps 15.3 hold_tns_ps 0.0     (after it)

The worst path no longer runs through a branch. It goes through
``join1_enable_847``, a tree without one, whose root the placement puts in
the row channel at (572, 158) um, 58 um from the enable gate beside the
port. The gate is an AOI21x1 and drives that wire alone::

     1   29.3  235.1   64.9 1366.9 v _20477_/Y (AOI21x1_ASAP7_75t_SL)
     3    7.7   30.4  116.5 1483.4 v join1_enable_847_root/Y (BUFx16f_ASAP7_75t_SL)

Both cells stand in the same place in run H, so the change did not cause
this. The repair of run I spent its effort elsewhere, as it did in run H
(its WNS stayed at -135.4 ps for most of its 23 minutes, on
``u_part_c2_p1/scan_in[3]``). With no gain shown, we did not keep the
change, and the run was stopped at the start of ``12_route_hold``.

Hold repair on the output registers alone (runs J and J2)
---------------------------------------------------------

The hold misses at FF before the repair are the joins' output registers,
reached from the ``fh`` ready ports (-20.9 ps at ``fh2_user[13]``, TNS
-1,197 ps). The port's budget counts from the mean arrival, and at FF these
registers' clock comes 92 ps after the reference once early and late
derates are applied::

   396.0  396.0   clock network delay (propagated)      (launch, reference)
   488.7  488.7   clock network delay (propagated)      (capture, fh2_user[13])

The same ports reach the slice registers and the ``half*_valid`` registers,
which are short of setup at SS. In run H2 the walk held the nets only up to
the first one that reached a register, so the repair still put an HB4xp67 on
an enable shared with ``half0_valid``, 135.5 ps at SS.

``flow/top/route_hold.tcl`` now walks the whole cone of each ready port,
through gates and the trees' buffers, and holds every net that reaches a
register other than the output registers (``fh*``), or, in run J2, more than
a leaf's 12 registers. The nets into registers alone stay open. On run H's
global route this holds 2,840 of 7,556 nets.

Run J held only the nets to other registers. The repair inserted 312 hold
cells (842 in run H2) and hold at FF reads +15.0 ps. At SS setup reads
-135.2 ps against run H2's -161.1 ps, but the worst path is now an output
register's: the repair had put one BUFx2 on the open root net of
``join2_enable_824``, ahead of all 44 of its leaves::

     1    1.0   10.6   25.9 1223.0 ^ join2_enable_824_root/Y (BUFx16f_ASAP7_75t_SL)
    44   69.6  548.7  236.8 1459.7 ^ hold14196/Y (BUFx2_ASAP7_75t_R)
    12    9.9   42.2   84.8 1544.6 ^ join2_enable_824_leaf_43/Y (BUFx6f_ASAP7_75t_SL)

Run J2 also holds every net that reaches more than 12 registers, so that
hold delay goes on a leaf or on a register's own gates.

Runs
----

Runs J and J2 start from run H's ``12_global_route`` (the committed global
route stage, from run F's ``11_scan_hold``) and run ``12_route_hold`` and
the SS check with the same commands as make.

==== ======================================= ========== ========== ========== ========== ======== ========
run  change                                  SS setup   SS TNS     FF hold    SS hold    hold     overflow
                                             (ps)       (ps)       (ps)       (ps)       cells
==== ======================================= ========== ========== ========== ========== ======== ========
H    global route (9e1da79)                  -74.0      -14,374               +15.5               0
I    branches halfway, global route          -103.4     -25,754               +15.3               0
H2   route hold, held to the first register  -161.1     -68,955    +15.0      +7.9       842      0
J    route hold, held where other registers  -135.2     -47,104    +15.0      +20.1      312      0
     are reached
J2   J, and held above 12 registers          -166.7     -45,231    +15.0      +15.1      384      0
==== ======================================= ========== ========== ========== ========== ======== ========

Cells: run I 35,874 at the global route; run J 36,229 and run J2 36,301
after the route's hold repair (run H2 36,759).

What is left
------------

* Run J2 (the committed rule) reads -166.7 ps at SS, worse than run J's
  -135.2 ps, with a lower TNS (-45,231 against -47,104 ps). Held above the
  leaves, the repair put an HB4xp67 on a leaf net of 11 loads (206.1 ps at
  SS) and another at the register's input (85.9 ps)::

      11   11.8  205.1  206.1 1502.3 v hold14391/Y (HB4xp67_ASAP7_75t_R)
       1    1.1   41.4   85.9 1681.7 ^ hold14392/Y (HB4xp67_ASAP7_75t_R)

  The output registers need about 36 ps at FF, which costs them 90 to
  290 ps at SS wherever it goes. The cause is their clock, 92 ps after the
  reference at FF with derates: the next step is to clock the output
  registers at the mean arrival, so that they need no hold delay, rather
  than to place it.
* Setup at SS at the global route stays at run H's -74.0 ps. Run I showed a
  second cause on the ready paths, a weak enable gate driving a 58 um wire
  to its root in the row channel (181.4 ps for the two cells), besides the
  far branch's wire. Neither was fixed in this round.
* ``axi_rdata`` reads -13.5 ps at SS after run J's hold repair (-16.1 ps in
  run H): the snapshot registers at x = 345 to 420 um drive the read mux at
  x = 60 to 90 um through BUFx2 placement buffers, which the route's setup
  repair does not reach within its worst tenth of endpoints.
* Hold at SS is met (+15.1 ps in run J2) and hold at FF reads +15.0 ps, with
  no overflow, but setup at SS is far from the -15 ps that the detailed route
  needs, so it was not started. Not run: extraction, sign-off and hold in the
  shift mode.

On the partition's newest views (2026-12-26)
---------------------------------------------

The partition's views were written again from its final database of
c9456fa (``make top-abstract``, one corner a session), and the top flow of
52887e6 ran from synthesis on them. Its global route stage was stopped by
hand after 792 s, in its repair rounds, to land the session. Before any
repair its first global route read 64 overflow on 2 gcells, setup
-274.5 ps at SS and hold -6.3 ps (TNS -26.3 ps), estimates on the global
route's wires. No figure of this run stands in the README.
