Top, global route on the RTL of the symbol numbers
===================================================

The top's RTL gained each carrier's symbol numbering in ``symbol_timing``
(176 registers and a register for each partition's ``cfg_symbol``) and lost
the joins' run counts, and the joins gained the lone-head rule (design
review R15). These runs took the top from synthesis to its global route.
Every figure rests on the partition's views and on global-route wires, so
all are estimates. The flow's gate for the detailed route (no overflow,
-15 ps at SS, +10 ps hold at FF) was not met, so no detailed route ran.

Trial 1: all numbering in the control stretch
---------------------------------------------

On the RTL of 15f5031, with partition views written from the fourth pass's
``9_timing`` database (``ABSTRACT_SOURCE=9_timing``) while the partition
was still routing. Synthesis gave 23,327 own cells. Timing repair read
-8.3 ps. The global route overflowed 41 gcells, 29 of them where the row
channel below the north row meets the west channel, with nets such as
``clknet_2_1__leaf_clock_tap_row2_0`` among 18 sources in one gcell:

::

  M6   992544  188551  19.00%   2 / 0 / 266
  M7  3514214  348931   9.93%   2 / 5 / 608
  global route: 41 overflowing gcells
  SS setup_wns_ps -275.9 hold_wns_ps -6.8 hold_tns_ps -7.4

All four carriers' numbering registers stood there (x from 6 to 426 um,
y 234 to 247 um) with the control registers, since the control fence takes
the top's ``cfg_`` and ``symbol_`` registers. The repair on every failing
endpoint (3,024) stood at -69.8 ps after 830 of them and the run was
stopped.

Fix (b4587bf): each carrier's numbering is fenced at the west end of the
channel above its row, 48 um wide, between its two streams' input
registers (x about 5 um) and the west partition's configuration pins
(x 36.6 um); the east partition's number and the second of its delay
registers go to that partition's pins (x 336.4 um).

Trial 2: numbering beside its pins
----------------------------------

On the RTL of 9af356e and the flow of b4587bf, the same views. The fences
placed 159, 157, 159 and 155 cells west and 56, 56, 42 and 49 east. The
west overflow went away; 73 of the 74 overflowing gcells stood at the east
partitions' east edge (x 595 to 599 um), on the joins' stream inputs
(``u_join_c3.polarization1_data[63]``, capacity 0). Timing repair read
-15.0 ps (``fh3_ready`` into a join's slice). Before its repair the global
route read -695.6 ps: the status read multiplexer from
``counts_snapshot_q`` into ``axi_rdata`` (clk_ctrl group) with two nets of
72.8 and 57.9 fF that no repeater served. The run was stopped once the
partition's final views were ready.

Run 3: on the fourth pass's final views
---------------------------------------

On the same RTL and flow (the join's later fix, 98141e4, is not in this
layout), with views written from the partition's ``13_final`` (SS
insertion 250.2 ps). ``make top-global-route`` from synthesis:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - notes
   * - detailed placement (ideal clocks)
     - -193.6
     - -161,480.4
     - the partition views' clock latency with ideal clocks, as before
   * - clock balance
     -
     -
     - core sinks up to 580.4 ps, control up to 424.0 ps
   * - timing repair
     - -46.5
     - -1,397.2
     - ``fh3_ready`` into a join slice -22.0 ps
   * - global route, before repair
     - -603.6
     -
     - 20 overflowing gcells, all at the east edge of the upper rows; hold
       -84.0 ps at SS (a partition's ``tbl_ack`` into its capture register)

The repair on every failing endpoint (2,970) stood at -311.8 ps and
-45,477 ps of TNS after 340 of them in 13 minutes, at about one endpoint in
two seconds, and the run was stopped; its database was not written.

The worst fronthaul ready path (-407.0 ps to
``u_join_c3.u_slice_in1.skid_data_q[144]``) shows three causes at once:
two HB4xp67 hold cells at the port (114.1 and 117.8 ps), the enable tree's
wire from its root to a leaf (217.2 ps on a BUFx6f with 11.6 fF), and the
join's registers clocked 87 ps before the mean arrival from which the
port's 425 ps count (552.9 against 640.0 ps).

.. image:: beamspace_combiner_numbering_placed.png
   :width: 720

Run 3 placed (``7_detail_place``): each carrier's numbering at the west end
of the channel above its row and beside the east partition's pins.

Not run: hold at FF on the global route, the detailed route, sign-off and
flat timing on these views.
