Partition, a small ECO on the routed wires
==========================================

The chain of 43cbedf ended at -90.6 ps at SS after an ECO that routed the
whole block again. This record gives what its figures rested on, the ECO
that replaced it, the trials on the same routed database, and the chain's
run of 03212bd. Slacks from the flow's own extraction are OpenSTA figures
on the typical-only SRAM model and are estimates; rows that name a
sign-off run are sign-off's.

The ECO read the SPEF of an earlier route
-----------------------------------------

The ECO's clock step read ``11_detail_route.spef``. The Makefile made that
file from the database by date, and the clock step's stamp hashed it
without listing it as a prerequisite, so make never made it again: the SPEF
in the build folder was written at 05:10 from the third pass's route, and
the database was routed again at 14:52. The clock step's log has 1,001
``STA-1651`` warnings (pins in the SPEF not connected to its nets). So the
chain's "detailed route, own extraction" row of the previous record
(-40.7 ps, -7.5 ps, 94 pins) is the third pass's extraction read on
another route, and the clock step's choices rested on it.

Fix (03212bd): a stage's extra files are prerequisites of its stamp, and
each SPEF has a stamp of its own on its database's content. Extracted
again, the chain's detailed route (the same database, 2,844 s) reads:

::

  slow setup_wns_ps -99.2 hold_wns_ps 32.7
  fast setup_wns_ps 117.0 hold_wns_ps 3.0
  clock pins over 55 ps at TT: 14, over sign-off's 60 ps: 0
  35 pins over the slew or capacitance limit (five nets)
  12 setup endpoints below 0 at SS, 23 below 20 ps

The worst path: ``u_sample_input.in_data_q[84]`` (SDFHx1, QN driving
15.7 fF at 201.5 ps of slew), an INVx1 of 124.9 ps and a ripple of ten
MAJx2 (RVT, about 53 ps each) into ``difference02_imag_q[3][11]``. Hold in
both modes at FF had one endpoint below zero (-2.0 ps, a relay skid
register's input from its port) and 19 below 8 ps.

The ECO, three trials
---------------------

Each trial ran ``flow/eco.tcl`` in an OpenROAD session by hand, in a build
folder of its own, on a copy of that routed database and its SPEF. The
step repairs on the extracted wires, legalizes with
``detailed_placement -incremental`` (cells already on legal sites stay),
takes the wires off only the nets whose pins changed or whose cells moved
or took another drawing, and routes them on the incremental global route's
guides with every other wire kept (ten threads, at most 30 rounds).

.. list-table::
   :header-rows: 1

   * - trial
     - repair
     - cells changed, nets routed again
     - before the route (estimate)
     - after the route, own extraction
   * - 1
     - 2 clock drivers up (pins over 55 ps), slew (9 buffers), setup by
       sizing first (21 up), hold margin 8 ps (15 cells)
     - 62, 153
     - +12.3 ps
     - -129.2 ps; clock pins over 55 ps: 15
   * - 2
     - as 1, but setup by threshold-voltage swap first (56 cells), then
       sizing (1 up)
     - 66, 128
     - +21.3 ps
     - -43.4 ps (separate extraction; the stage's own report read
       -49.1 ps); 11 clock pins over 60 ps
   * - 3
     - no clock change (none over 60 ps), hold margin 3 ps (4 cells)
     - 40, 81
     - +21.3 ps
     - +3.8 ps, hold +3.0 ps at FF, no clock pin over 60 ps, no slew pin

Each detailed route ended with no violation (trial 3: 1,250, 136, 74, 13,
8, 8, 0 by round). None stopped with DRT-1231.

What the trials showed:

* Trial 1. The larger cells' pins moved, so their nets were routed again,
  and in the spatial DFT's crowded adders they came back longer than their
  placement estimate: ``_46757_`` (OA21x2) drove 9.8 fF after the route
  against 3.9 fF before, and the path from ``level1_valid_q`` read
  -129.2 ps.
* Trial 2. The kit draws each cell alike in every threshold voltage,
  pins included (the LEF macros of the three libraries differ only in the
  implant layer of their obstruction; compared for all 212 cells), so a
  swap keeps its wires valid. The DFT's paths closed (+11.8 and +14.5 ps).
  The worst was now a relay input, ``relay_in_data[18]``, through an HB3
  hold cell of this step that drove 8.1 fF after its route (150.3 ps). The
  two clock drivers taken up a size for pins between 55 and 60 ps left 11
  clock pins over sign-off's 60 ps after their nets' new route, from none.
* Trial 3: the margin and the limit set by what the database needed.

The last setup, by swap on the final wires
-------------------------------------------

``12_eco_check`` now repairs setup by threshold-voltage swap alone on the
SPEF that a session of its own extracted from the ECO's database
(``flow/vt_swap.tcl``): the worst path's cell with the largest stage delay
goes one threshold voltage faster, RVT to LVT to SLVT, round by round,
through the timer (``replace_cell``), never a hold cell, a clock cell or a
macro, with SLVT kept within 25% of cells. The step stops if any cell
moved, took another drawing or was added, or any net lost its wires.

Three faults came first, each seen on trial 2's database:

* ``repair_timing -sequence vt_swap`` took the HB3 hold cell for a BUFx3
  (another drawing) and, with its other moves, sized six cells up; the
  step's check stopped on it (``hold10598 ... HB3xp67 to ... BUFx3``).
* After nine swaps by the resizer, 20 nets had lost their routed wires
  (``eco check: 20 nets are not routed``): the resizer updates the global
  router's dirty nets. A swap by ``replace_cell`` alone keeps them.
* Without the global router started, the first swap stopped with a
  segmentation fault in ``GlobalRouter::addDirtyNet``; the stage now
  starts its incremental route and never ends it.

On trial 2's database the swap took -43.4 ps to -16.6 ps in four swaps and
stopped at the relay input, whose hold cell it may not touch. On trial 3's
it took +3.8 ps to +15.5 ps with one swap.

The chain of 03212bd
--------------------

``make build/beam_partition/13_final.gds`` from the chain's detailed route
(THREADS=4; the route and the stages before it unchanged, their
extraction again as above):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - hold (both modes)
     - notes
   * - ``11_detail_route``
     - 2,844 s
     - -99.2 ps
     - +3.0 ps at FF (functional)
     - 35 slew pins, 0 violations
   * - ``12_eco``
     - 1,534 s
     - +3.8 ps
     - +3.0 ps at FF
     - 40 cells, 81 nets routed again, 0 violations, no slew pin
   * - ``12_eco_check``
     - 191 s
     - +15.5 ps
     - +15.1, +9.7, +3.0 ps at SS, TT, FF
     - one swap, 0 violations, every net routed

Sign-off
--------

Two whole ``signoff run --record`` runs on ``13_final`` of this chain
(``-j 10``, build folder of the checkout):

* on 03212bd: SIGNOFF FAIL, 26 passed; slack and electrical failed only
  on their pending rows, which had nothing left to hold
  (``fail pending/*: nothing fails under the pending row
  beam_partition:slack: remove the row``, and the same for electrical);
* on 7ed2598, with those rows removed and nothing else changed:

::

  SIGNOFF PASS beam_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS pass 0.015472 ns (at least 0), u_sample_input.in_data_q[84]$_DFF_P_/QN to u_spatial_dft.difference02_imag_q[3][11]$_DFF_P_/D
  hold/func/FF pass 0.003041 ns (at least 0), u_table_port.u_alias.wdata[54]$_DFF_P_/QN to u_table_port.u_alias.u_macro/wd_in[54]
  hold/shift/SS pass 0.01541 ns (at least 0), relay_in_user[8] to u_stream_relay.u_west_slice.skid_tag[8]$_DFF_P_/D
  slew/func/SS pass 0 pins over; worst u_sample_input.beat0_q[43]$_DFF_P_/SE 0.2965 ns (at most 0.32)
  slew/func/TT pass 57.512 ps (at most 60), u_beam_buffer.beam_base[0]$_SDFFE_PN0P_/CLK; 0 of 7183 pins over
  port_skew/func/FF/clk_core pass 0.030184 ns (at most 0.04715); 0 of 1414 port registers over
  drop/VDD pass 0.57343 % (at most 1); drop/VSS pass 0.71157 % (at most 1)
  power total pass 90.09 mW on the run test=workload, mode func, corner TT
  routing rules pass 0 violations; drc deck pass ran 258 rules
  figures: synth_cells=44423 die_area_um2=19917 core_area_um2=19149 cell_area_um2=6794 wire_length_um=5.0818e+05 power_mw=90.093 setup_slack_ns=0.015472 hold_slack_ns=0.003041

Both runs' figures went into runs/signoff.csv (the second overwrote the
first with the same values). The slacks, power and drop rest on the
typical-only SRAM model and are estimates.

Sign-off's sink arrivals over the 7,183 register and SRAM clock pins
(``sink`` lines of its timing tables): 243.4 to 292.0 ps at SS (mean
263.4 ps), 187.0 to 233.7 ps at TT (mean 204.4 ps), 156.7 to 203.3 ps at FF
(mean 172.8 ps). The plan's 240 ps insertion is missed at SS and its 40 ps
spread at every corner; the row stays pending.

The project's own partition scripts, run by hand on this run's folder and
database: ``flow/check_targets.py`` (PASS, 0 failures),
``flow/checks/slvt_share.py`` (10.7% SLVT, PASS), ``flow/checks/scan_shift.py``
(24 of 24 chains, 7,183 flops, PASS), ``flow/check_withdrawn.py`` and the GDS
search (no reference to fakeram_256x128) and ``flow/checks/pin_access.py`` on
the abstract and the top's copy of it (PASS). ``make check-all`` as a whole
was not run, since its top half reads the top's sign-off folder, which is
still the fifth pass's.

The partition's views for the top (LEF, Liberty at SS, FF and TT, each in a
session of its own) were made from this ``13_final`` by
``make top-abstract`` (111 to 122 s a corner).

The layout picture runs/beam_partition_signed_off.png was written by
``flow/image.tcl`` from this ``13_final`` and scaled to 40% with
ImageMagick's ``convert -resize 40%``.

.. image:: beam_partition_signed_off.png
   :width: 720

What is left
------------

* The plan's tree targets (above).
* Hold at FF passes by 3.0 ps, the thinnest margin of the run; the ECO's
  hold margin (3 ps) covered the change from its own extraction exactly.
* The chain's detailed route still starts far below the flow's gate on the
  global route's wires (-85.3 ps against -15 ps) because the global route's
  estimate moves by tens of picoseconds between routes; the ECO on the
  routed wires is what closes it, so a change before the route can move the
  routed result by as much.
* Not run: the release run, ``make signoff`` from a clean checkout.

Repeatability
-------------

After later changes to the stages' scripts (the swap's guards, 848a7ad;
the ECO's header comment, 76c5777; both ECO stages loading their session
with ``load_stage_corners`` and sharing one ``footprint`` proc, 30a3282),
make ran ``12_eco`` (1,711 s on 76c5777) and ``12_eco_check`` again. Each
time the database that they wrote was byte for byte the one that sign-off
passed (MD5 a46056b4... for ``12_eco_check.odb``), so nothing after it was
made again and the signed-off ``13_final`` is what the flow of 30a3282
builds.
