Top, congestion in the row channel below the north row and at the joins
======================================================================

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
