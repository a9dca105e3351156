Top, thinner channel power stacks and the detailed route
========================================================

The fourth pass's detailed route left 20,014 violations after its first
round (8 threads, 1 h 34 min), spread over M2 to M7, and had not finished
its second when it was stopped. This pass thins the channels' power via
stacks and runs the route at 12 threads. Nothing before the grid changed:
the RTL is frozen at e79d0eb, the partition views are those of the second
pass, and every stage from synthesis to ``11_scan_hold`` gave the same
figures as the fourth pass (``7_detail_place`` -112.9 ps, ``10_timing``
-42.7 ps, 40,426 cells). Slack figures before extraction rest on estimated
wires, the partition views and the typical-only SRAM model, so they are
estimates.

Why the stacks
--------------

pdngen joins each channel rail (M1 and M2, 18 nm) to every M7 strap of its
net that crosses it. With the M7 straps at a pitch of 2.7 um that made
55,050 stacks from M2 to M7, counted on the fourth pass's
``12_global_route`` database:

========================= ========= ======
shape                     size (nm) count
========================= ========= ======
V2 (8 cuts) on the rail   280 x 28  55,050
V3 (5 cuts)               248 x 34  55,050
V4 (5 cuts)               278 x 46  55,050
V5                        46 x 54   55,050
V6                        288 x 32  55,050
minimum-area pads, M3     270 x 34  27,840 a net
minimum-area pads, M5     256 x 54  27,840 a net
minimum-area pads, M6     288 x 54  27,840 a net
========================= ========= ======

Each stack is about as wide as its strap on M3 to M6, so in the channels the
vertical M3 and M5 tracks under each strap were fenced off by a pad every
0.27 um, and every rail's M4 and M6 tracks met a pad every 2.7 um. The
violations of the fourth pass's first round were mostly spacing,
end-of-line and cut spacing on those layers (M3 spacing 1,517, M6 spacing
1,903, V3 cut spacing 817, M4 end-of-line keep-out 1,986). The drop on the
full set was 0.61% (VDD) and 0.65% (VSS) at ``11_scan_hold``, against 2.0%.

What changed
------------

* ``power.tcl`` keeps, on each rail, only the stacks on every fourth M7
  strap column of its net (10.8 um apart, the columns counted across the
  die so that the kept stacks line up), and the middle stack of a rail that
  would keep none. 13,857 stacks stay and 41,193 go; check_power_grid finds
  both nets in one piece.
* ``detail_route.tcl`` runs at 12 threads (pinned) and writes the
  violations of every round.

Experiment on the fourth pass's global route
--------------------------------------------

The same thinning applied to the fourth pass's ``12_global_route`` database,
with its guides, and three rounds of the detailed route at 8 threads while
the flow ran beside it (stopped in its first round):

======= ======================= =======================
round 0 fourth pass (8 threads) thinned (8 threads)
======= ======================= =======================
10%     2,144 at 8 min 16 s     1,105 at 6 min 46 s
20%     3,786 at 15 min 17 s    1,552 at 12 min 8 s
30%     4,973 at 24 min 57 s    2,239 at 18 min 58 s
40%     7,252 at 32 min 33 s    3,370 at 25 min 48 s
======= ======================= =======================

Results
-------

Global route (``12_global_route``, 4 threads): overflow 0, 12.42% of the
resources, 716,761 um; SS setup -454.7 ps on the global route's wires, the
same path as before (``fh2_ready`` into a join's output register).

Detailed route (``13_detail_route``, 12 threads, at most 20 rounds; it
stopped after round 17):

===== ========== ============ ===================
round violations elapsed      fourth pass, 8 thr.
===== ========== ============ ===================
0         10,681 1 h 04 min   20,014 in 1 h 34 min
1          1,491 58 min       12,206 at 50% (stopped)
2            840 7 min 38 s
3            128 4 min 37 s
4             36 2 min 13 s
5             24 42 s
6             24 21 s
7 to 13       19 about 5 min or 20 s a round
14 to 17      18
===== ========== ============ ===================

The stage took 2 h 51 min (10,237 s), pin access and fill included.

The first round's CPU time hardly changed (11 h 52 min against 11 h 56 min):
the thinner stacks halved the violations, and the four more threads took
the time from 1 h 34 min to 1 h 04 min. The first round's violations were
then mostly on M2 (recheck 2,234, end-of-line keep-out 1,563, shorts 506),
where the cells' pins are reached.

The 18 left after the last round are shorts at six pins: the joins' stream
inputs (``u_join_c*.polarization*_data``) are reached at an east-column
partition's east pins (x = 599.3 um) by an access stack M4-M5-M6 whose
pads reach into the partition's obstruction, three shorts a pin. The
obstruction covers the whole block on M1 to M6, pins included, so the
router found no other access there in 18 rounds; the abstract needs openings around its
pins, or the access kept to M4. An M3 spacing violation between
``scan_en`` and a VSS rail at the west edge went in the last rounds.

