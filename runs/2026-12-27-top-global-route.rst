Top, clocks and joins at the global route
=========================================

The top was rebuilt on the views of the signed-off partition
(runs/2026-12-26-top-on-signed-off-views.rst) and judged at its global
route, stage ``12_global_route``, with ``make THREADS=4 top-global-route``
in the checkout's build folder. Trials ran the same stage scripts by hand on
copies of a stage's database, with the one change that the row names, in
folders of their own. Every figure is OpenSTA's at SS on the global route's
wires or on placement estimates, with the partitions' views, so every one is
an estimate. The detailed route was not started: no run met the flow's gate
of -15 ps.

What was wrong
--------------

The top padded every core sink to the partitions' pin arrival plus a figure
written by hand in the settings, 316.5 ps, which the second pass's views
carried. The signed-off partition's SS view carries 245.0 ps
(``abstract: clk_core insertion 245.0 ps at SS`` in the session that wrote
it), so every top register was clocked about 70 ps late. The top now reads
the figure from that session's log.

On the worst path of the previous record an AOI21x1, the kit's largest
AOI21, drove a join enable tree's root buffer 28.5 fF of wire away, at the
centre of the root's leaves. The root now stands beside its driver.

The control clock's source path took 253 ps before its first feed buffer:
the divider (SDFHx1) 91 ps from clock to QN, an inverter, and the clock mux
driving five feed buffers in 81 ps at 99 ps of slew. The feed to the
control registers at x = 78 um in the row channel below the north row ran
east to the centre line, up the middle channel and back west, 765 um
through seven buffers. One BUFx16f now stands at the mux, the row
channels' control registers west of the centre line are fed up the west
channel, and the divider is an SDFHx4 of the super-low threshold voltage:

::

  clock_feed_control_row2_0_0 .. _5   six BUFx16f, 43 to 55 ps each   (before)
  control_row2_0   409.8 ps   control_north_0   437.9 ps   control_row2_2   465.0 ps   (clock balance, after)

At the global route the setup repair worked on the worst tenth of the
failing endpoints and spent most of its passes on one that it could not
move (``u_table_transfer.g_pulse[3].request_pulse_q``, -70.4 ps for more
than 200 passes). It now works on every failing endpoint. Long wires were
seen only at the global route, since the placement estimate runs straight
across the partitions: a scan input's port buffer (BUFx2) drove 47.2 fF to
``u_part_c3_p1/scan_in[0]`` in the north row (115 ps of wire), and a clock
gate's enable crossed 330 um from the table transfer's answer logic in the
west to ``_35341_`` in the north channel. The repair stage now puts
repeaters on wires over 150 um.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - before repair
     - after repair
     - TNS
     - hold at SS
     - overflow
     - mean arrival, core / control
     - stage time
   * - previous record (450f0c9)
     - -332.2 ps
     - -117.9 ps
     - -38,638.0 ps
     - +9.0 ps
     - 8
     - 653.5 / 551.0 ps
     - 2,566 s
   * - 1: insertion from the view, roots at their drivers, control buffer and spine
     - -223.1 ps
     - -54.6 ps
     - -7,898.7 ps
     - +17.3 ps
     - 0
     - 584.2 / 531.9 ps
     - 599 s
   * - trial 1: run 1 with scan flops open to the repair
     - -223.1 ps
     - -51.6 ps
     - -7,878.9 ps
     - +17.3 ps
     - 0
     - 584.2 / 531.9 ps
     - 587 s
   * - trial 2: run 1 with the repair on every endpoint
     - -223.1 ps
     - -47.1 ps
     - -525.0 ps
     - +17.3 ps
     - 0
     - 584.2 / 531.9 ps
     - 647 s
   * - 2: a drive buffer at each driver, roots back at their leaves, repair on every endpoint
     - -244.7 ps
     - -78.4 ps
     - -13,622.1 ps
     - +17.4 ps
     - 0
     - 584.2 / 527.9 ps
     - 1,557 s
   * - 3: roots at their drivers, repair on every endpoint, SDFHx4 divider
     - -236.2 ps
     - -49.7 ps
     - -4,373.9 ps
     - +23.6 ps
     - 1
     - 582.3 / 433.0 ps
     - 1,087 s
   * - trial 3: run 3 with repeaters every 150 um
     - -247.8 ps
     - -51.2 ps
     - -504.1 ps
     - +21.5 ps
     - 0
     - 585.7 / 438.7 ps
     - 819 s

Trial 1 let the repair size and swap the scan flops (``unset_dont_use`` on
SDFHx*); it changed none, and the flow does not keep it. Run 2 put a drive
buffer beside each enable tree's driver and its root back at the centre of
the leaves: the fronthaul ready class fell to -78.4 ps, with the drive
buffer, the root and a branch 125 um away in series (25.7, 29.0 and
108.4 ps), and the flow went back to the roots of run 1. Trials 1 and 2 ran
the global route stage on run 1's ``11_scan_hold`` database, trial 3 the
stages from the repair on run 3's global placement; the stages from global
placement to ``11_scan_hold`` take about 18 minutes.

What is left
------------

Trial 3, whose flow is that of commit 1a8bb10, ends with these classes
below zero:

::

  scan_in[167] -> u_part_c3_p0 (scan_in[23])                 -51.2 ps   func mode, 472 ps input budget
  fh1_ready -> u_join_c1.u_slice_in1.g_cleared.main_cleared_q  -19.5 ps
  scan_in[191], scan_in[144] -> north-row partitions         -19.4, -19.1 ps

The scan input reaches its partition in 179 ps (a BUFx2 port buffer,
two BUFx16f repeaters of 38.1 and 65.2 ps, and 43.0 ps of wire to the pin)
where 128 ps remain after the 472 ps budget, the port reference's late
clock (626.5 ps) and the partition pin's clock (299.0 ps). The fronthaul
ready path loses 132 ps on the wire from the root at the enable logic to a
branch 110 um west, routed on M2 and M3. The join's slice register is
clocked 538.2 ps (early) against the port reference's 623.0 ps (late);
most of the 85 ps is the 5% derate on each side of a 580 ps tree.

With the joins' run counts of the R14 fix
-----------------------------------------

The first fix of design review R14 (758f9e8) adds run counts and a range bit
to the joins. The top was synthesized on it (23,834 own cells, 6,198 flops)
and built again with the north row's scan ports on the north edge (d238362):

.. list-table::
   :header-rows: 1

   * - run
     - tree stage (``10_timing``)
     - global route, before repair
     - global route, after repair
   * - D: repeaters every 50 um from each enable root to its far leaves
     - -115.8 ps, TNS -48,796.3 ps
     - -381.4 ps
     - stopped at -229.7 ps after 450 passes
   * - E: no repeaters
     - -89.6 ps, TNS -47,730.6 ps
     - -374.8 ps
     - stopped at -223.9 ps after 50 passes
   * - trial 4: a drive buffer at each lone leaf's gate (ca7e586)
     - -36.5 ps, TNS -5,546.6 ps
     - -289.1 ps
     - -114.8 ps, TNS -29,235.5 ps, hold +23.2 ps at SS, 10 overflowing
       gcells, mean arrivals 582.4 / 426.5 ps, 2,561 s

D and E were stopped by their process ids once the repair stood still. Both
had the same worst path at the tree stage: an AOI211x1 in the fronthaul ready
logic of join 3 drove a lone enable leaf and three gates, 27.9 fF at 420 ps of
slew, in 178 ps, on a net that the trees hold dont_touch. A tree of one leaf
has no root, so the roots' placement did not help it. Trial 4 puts a BUFx12f
beside the gate when the leaf stands more than 20 um away (two or three a
join). Its tree stage figures are those of the checkout's own build of the
same flow, which was stopped after that stage when the RTL changed again.
No scan port path is among the worst at the tree stage in D, E or trial 4,
nor at trial 4's global route.

Trial 4's worst path at the global route is inside join 0, from a slice
register to the output register's load enable:

::

  u_join_c0.u_slice_in1.g_cleared.main_cleared_q[15]/QN   31.6 fF  407.3 ps slew  211.1 ps  (SDFHx1)
  place3704/Y                                             33.0 fF  224.0 ps slew  171.4 ps  (BUFx2)
  ... key compare, eight gates ...
  join0_enable_836_root/Y  34.9 ps, rebuffer14440/Y (BUFx3) 81.3 ps, leaf 23.9 ps
  slack -114.8 ps

The scan flops are kept from the resizer (trial 1 above changed none), so a
slice register that drives its key compare across the channel stays an
SDFHx1, and the setup repair put a BUFx3 and a BUFx2 on the opened root net.
The fronthaul ready class reads -42.5 ps. These are the next work, on the
revised RTL.

.. image:: beamspace_combiner_trial4_placed.png
   :width: 720

Trial 4's placed top (``7_detail_place``, drawn by ``flow/top/image.tcl``):
the input pipeline in the west channel, the control registers in the west
half of the row channel below the north row, and the joins in the east
channel and the east ends of the row channels beside it, where their slices
meet the east partitions' stream pins.

Not run: the hold stage at FF on the global route (``12_route_hold``), the
detailed route, sign-off, and flat timing. The revision of the R14 fix
(8455c91) has not been synthesized by the flow.
