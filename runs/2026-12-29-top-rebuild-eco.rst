Both levels rebuilt, and the top's ECO route with M7 kept off the partition edges
=================================================================================

The build folder was empty, so both levels were built again from the
sources: ``make THREADS=4 partition-final``, ``top-abstract`` and
``top-route`` on d55efd5 (RTL of ee55040, partition flow of b0017fb), then
the top's ECO chain. Every slack here rests on the partition's views and on
the typical-only SRAM model, and before extraction on estimated wires, so
each is an estimate.

Rebuild
-------

The partition came out as the signed-off one: its ``13_final`` stage report
gives an SLVT share of 9.9% and 9,886.5 um2 of cells, the figures of the
run that sign-off passed on b0017fb. Sign-off was not run on it again. The
partition took 1 h 50 min at four threads (detailed route 1,770 s at ten,
the two ECO rounds 1,077 s and 980 s), and its three views 175 s.

The top repeated the build of b604840 to the digit up to the detailed
route:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figure
   * - ``12_global_route``
     - 341 s
     - -0.4 ps at SS after its repair; no overflow in the router's table,
       114 gcells in its report
   * - ``12_route_hold``
     - 478 s
     - hold at FF -7.9 ps (one endpoint), setup at FF +142.8 ps
   * - ``13_detail_route``
     - 4,137 s (twelve threads)
     - violations by round 11,827, 2,001, 1,391, 87, 36, 36, then 22 from
       the seventh round to the seventeenth: 21 shorts and one M2 spacing
       error

The same stage took 8,175 s on b604840; why it took half that here was not
examined.

The shorts at the east partitions' pins
---------------------------------------

The 21 shorts are three each (M4, M5 and M6) on seven join stream inputs at
the east partitions' east pins, as on every earlier build of this
floorplan. The wires of two of them, read from ``13_detail_route``::

  u_join_c0.polarization1_data[62]  (u_part_c0_p1/out_data[62], pin M4 x 599.416 to 599.616)
    M7    599.296  5.760 - 599.328 34.720
    VIA67 599.285 34.677 - 599.339 34.731
    VIA56 599.317 34.677 - 599.363 34.731
    VIA45 599.317 34.693 - 599.363 34.739
    M4    599.328 34.704 - 599.436 34.728
  u_join_c0.polarization0_data[88]  (u_part_c0_p1/relay_out_data[88])
    M7    599.296 51.712 - 599.328 78.880
    (the same stack at y = 51.7)

Each net runs north-south on M7 to join logic in the channel below or above
the partition and comes down onto the pin from the west, inside the
partition's obstruction. The global route's gcells are 0.57 um wide, and
the one that holds these pins spans x = 599.07 to 599.64 um while the
partition ends at 599.616 um, so the router counts the M7 tracks over the
partition's last half micron as capacity in the pins' own gcell. The guides
of these seven nets put their M7 run in that column, and the detailed
router found no way down outside it. The M7 VDD strap at x = 599.446 to
599.734 um takes the next tracks. Over every partition edge of
``13_detail_route`` only these seven nets, and one net that merely passes
over a west edge (``status_frame_errors[112]``), have M7 wires within
0.6 um inside the edge.

The ECO route stage therefore blocks M7 0.6 um deep along every partition
edge for its own route and takes the wires off every signal net with M7
wires there. The blockages over the inner end of single pins that the
stage held before (flow of 6f48a9d) changed no gcell's capacity, and six of
the seven shorts had come back under them.

Changes to the ECO chain
------------------------

The ECO route of b604840 left 806 nets of the hold stages without wires,
since the incremental global route takes only the nets that change in its
own session, and the stage that routed them afterwards stopped with
DRT-1231 in its third round. Now (flow/top/eco_common.tcl):

* every new cell is legalized with one free site on each side;
* before its route, an ECO stage runs the router's pin access and moves the
  changed cells near any pin that has no access point, at most three
  rounds (``13_eco_route.pin_access.txt``);
* every signal net without wires is destroyed and made again on the same
  pins once the incremental global route has started, so that it gets
  guides;
* a route that stops with DRT-1231 moves the named pin's cell and the
  changed cells near it and runs again from a new incremental global
  route, at most three attempts;
* ``13_eco_finish`` routes only what the ECO route left in violation or
  without wires, and passes the database on unchanged when nothing is
  left.

These procedures ran first on a scratch copy of the partition's routed
database at four threads: 49 nets unrouted beforehand and 18 new buffers
gave 85 nets to the incremental route, all were routed and none was left
without wires, no pin lacked an access point, and a route bounded at six
rounds ended at 62 violations. The DRT-1231 branch has run only on a
logged message.

ECO chain on this build
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figure
   * - ``13_eco_clock``
     - 72 s
     -
   * - ``13_eco_hold_ff``
     - 62 s
     - hold at FF -20.8 ps, TNS -442.1 ps, to +15.0 ps
   * - ``13_eco_hold_tt``
     - 52 s
     - +12.9 to +15.2 ps
   * - ``13_eco_hold_shift``
     - 61 s
     - +8.2 to +15.0 ps
   * - ``13_eco_route``, repair
     -
     - 32 slew buffers on 29 nets, 8 cells resized; setup at SS -50.8 ps,
       TNS -4,634.0 ps, to +10.1 ps with 23 buffers; hold at SS +15.5 ps;
       118 nets touched, 8 nets with M7 wires along the partition edges
       and the net of the M2 spacing error unrouted; pin access check: no
       pin without an access point near a changed cell; 1,744 nets without
       wires given to the incremental route
   * - ``13_eco_route``, detailed route
     - 3,661 s for the stage (fourteen threads)
     - violations by round 12,402, 2,197, 1,570, 215, 23, 10, 9, 9, 1, 1,
       0; setup at SS on the stage's own extraction -15.9 ps, TNS
       -61.1 ps, hold at SS +13.6 ps
   * - ``13_eco_finish``
     - 87 s
     - no violation and no net without wires, so the database passed on
       unchanged
   * - ``14_final``, GDS
     - 58 s
     - fill, final database, DEF, netlist; GDS streamed

The ECO route's global route took the 1,744 nets that the clock and hold
stages and its own repair had changed or left without wires, and its
detailed route ended clean in its eleventh round. None of the seven nets
came down inside a partition again.

.. image:: beamspace_combiner_rebuild_eco_routed.png
   :width: 720

The final stage of this build (``make top-image-routed``; M2 to M7).

Sign-off's routing and parasitics checks
----------------------------------------

``signoff run signoff/beamspace_combiner.toml --only routing,parasitics``
on this final stage::

  routing     inside: 0 signal nets have a wire or pin wholly outside the die
              opens: 0 of 47769 signal nets open
              rules: 0 violations
              shorts: 0 shorts
              top_layer: 0 nets above M7
  parasitics  SS, TT, FF: 0 of 46307 loaded nets have no or partial parasitics

The run failed only on its pending items ("nothing fails under the pending
row ...: remove the row"), since both checks had rows in signoff/pending
from the build of b604840. Those rows are removed.

``signoff run --only slack,electrical`` on the same final stage::

  setup/func/SS        -15.9 ps, counts_snapshot_q[234] to axi_rdata[10]; 37 of 16655 endpoints
  hold/func/FF          -5.4 ps, strobe_port_q to g_column[0].answer_data_q[62]/SI; 3 endpoints
  hold/shift/FF         -5.4 ps, the same 3 endpoints
  output_hold/shift/FF -21.2 ps, axi_rdata[21]; 21 of 1344
  output_hold/shift/TT  -4.6 ps, axi_rdata[21]; 6 of 1344
  slew/func/SS and slew/shift/SS: 11 pins over 320 ps, worst hold19068/A 367.0 ps

These misses stand in signoff/pending.

Not run
-------

On this layout sign-off's routing, parasitics, slack and electrical checks
have run; clocks, drc, lvs, equiv, rtl, gatesim, power, ir and the other
checks, flat timing and IR over both levels, ``make signoff`` from a clean
checkout and ``make handoff`` have not. The rebuilt partition was not run
through sign-off again.
