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


The ``13_detail_route`` stage report reads -23.8 ps at SS, but that stage
estimates no parasitics, so it times pin loads alone and is not a routed
figure.

Final stage, GDS and sign-off
-----------------------------

The first ``signoff run`` on the routed top stopped in equiv: Yosys would
not read the netlist, because the clock stages had named 823 output nets
after their cells, which Verilog does not allow in one module.
``final.tcl`` now renames them (suffix ``_net``); only ``14_final`` and the
GDS were rebuilt. The GDS is the top's DEF with the kit's cells and the
partition's second-pass GDS (146 MB).

Sign-off ran in two runs side by side on 280fee6: every check but drc
(``--only``, out ``build/signoff_top_main``) and drc alone (out
``build/signoff_top_drc``); both modes, func and shift, in each.

========== ======================================================
verdict    SIGNOFF FAIL (main run); drc PASS in its own run
pass       lock, size, placement, design, parasitics, grid, corners,
           crossings, macros, bench 13/13, coverage 99.48% lines and
           99.16% branches, gatesim 20/20, lvs (traced to the cells'
           and the partitions' pins), mutants 90% and 100%, sdc,
           constrained, exceptions, goals
drc        PASS: 0 judged violations on 410 of the die's 2,046 windows
           (656,435 markers in 17 rules that stock blocks also break,
           not judged), 4,355 s
fail       slack, electrical (7,286 slew pins at SS, 236 ports without
           buffer), routing (18 shorts), clocks (port registers 55.3 ps
           at TT and 73.0 ps at FF from their mean, against 47.2 ps),
           structure, equiv, rtl
error      power and ir (the locked SRAM powers name macros that are
           inside the partitions), record (no row for the top)
open       levels (the partition's run is OPEN)
n/a        frozen, antenna, rebuilt, faults
========== ======================================================

structure, equiv and rtl failed on configuration: the AXI bits that are
constant or unread by design were not under [[allow]], and the scan chains
had no [[inserted]] entry, so every register compared unequal. Both are in
the configuration now and have not run. Signoff's clock figures: mean core
arrival 657.9 ps at SS (595 ps allowed), control clock 553.9 ps (420 ps),
skew over all registers 663.3 ps as signoff reads it.

Own checks on the same netlist and parasitics: ``make check-flat`` FAIL
(func SS setup -335.4 ps, FF hold -84.9 ps; between levels -184.8 ps setup
and -62.1 ps hold; 1,160 tied-off relay slice registers untimed), SLVT
11.6% PASS, withdrawn shape PASS, outline PASS. The top's scan shift
simulation did not run.

Slack (routed and extracted, partitions by their views, not flat):

========== ============ ============ ============
mode/check SS           TT           FF
========== ============ ============ ============
func setup -353.7 ps    -223.8 ps    -158.8 ps
func hold  -11.7 ps     -24.6 ps     -40.5 ps
shift hold -11.7 ps     -24.6 ps     -40.5 ps
========== ============ ============ ============

The worst setup path is the one that the global route showed: ``fh2_ready``
through two hold buffers (124 ps), an OA21 and a BUFx10 with 94 loads
(288 ps), into the load enable of the join's output register; the port's
external budget of 425 ps leaves 518 ps inside, before uncertainty and
setup. The hold misses are in the joins (stream input
slices into the output register) and a scan output. The slew misses are
6,150 SE pins on ``scan_en``: the top's repair stages keep the case
analysis on ``scan_en``, so repair_design never buffers that net (the
partition's stages lift it around repair), and 236 input ports meet logic
with no buffer between.

What the next pass needs, from these runs
-----------------------------------------

* Rail stacks with an end guard (the experiment above: 17,969 stacks,
  1.34% and 1.62%), and more stacks beside the large clock buffers, where
  the guarded grid drops most.
* ``scan_en`` and the input ports buffered in the top's repair stages.
* Openings in the partition abstract's obstruction around its pins, or the
  access to them kept to M4, for the 18 shorts.
* Repair after routing (an ECO stage on the extracted top) for
  ``fh2_ready``'s fan-out and the joins' hold misses.
