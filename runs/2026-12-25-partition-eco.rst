Partition, ECO on the routed third pass
=======================================

The third pass routed clean, and ``signoff run --only`` on it left four
misses: setup -25.7 ps at SS on the relay's ``middle_tag`` registers, hold
-10.1 ps at FF in the shift mode on 21 input ports, 220 signal pins over
the 320 ps slew limit at SS, and 184 clock pins over 60 ps at TT. The stage
``12_eco`` (``flow/eco.tcl``) now mends them on the routed database, and
``13_final`` comes from it. It reads the third pass's ``11_detail_route``,
whose stamps match the committed flow, so nothing before it was run again.
Slacks from the stage's own extraction are the flow's OpenSTA figures on
the typical-only SRAM model and are estimates; the sign-off lines below are
sign-off's.

Causes
------

- Clock slew. The tree's sizing step (``flow/clock_tree.py``) takes an early
  leaf's driver down a size to meet one arrival. On routed wires 184 clock
  pins then read over 60 ps at TT, 162 of them in the beam buffer. Four
  leaves are not a matter of size. Their clock gates drive 19 or 20
  registers that the tree left whole, although they spread over 40 to
  50 um, and at ICGx8DC, the largest gate, they still read 58 to 106 ps at
  TT.
- Signal slew. The global route's repair rounds run no slew repair. Most of
  the 220 pins were the scan enables of the split clock gates, some scan
  links and the relay's middle registers, on wires that came out longer than
  their estimate. The worst, two banks' chip-select enables at 674 ps, is a
  net that the router took from (176, 42) um down to the south edge, west to
  x = 88 um and back north to its loads at y = 67 um, about 250 um of M2
  and M3 for 91 um between its pins.
- Shift-mode hold. Sign-off gives the inputs a minimum delay of 0 in the
  shift mode and 30 ps in the functional one. The flow repaired hold with
  the functional budget only, and the 21 inputs whose first register hangs
  on a late leaf missed by up to 10.1 ps at FF.
- Setup. ``middle_tag`` holds its value through a load enable whose loop
  runs from the register's QN (an SDFHx1 with 340 ps of output slew) across
  the slice and back.

Fix
---

The stage extracts the routed wires and reads them at SS, TT and FF. It
then takes each clock driver whose pins are over 55 ps at TT up a size (24
drivers) and halves the six leaves that stay over, with a copy of the
driver at the centre of each half. After that come ``repair_design`` with a
wire length bound and margins, hold repair with every input at the shift
mode's minimum of 0, and setup repair with the larger scan flops allowed.

Three tries
-----------

The first try routed only the changed nets (357) on the incremental global
route's guides. The detailed router's first round climbed to 2,267,211
violations on nets the repair had not touched, and the router then crashed
in its connectivity check (signal 11). The second pass's ECO had diverged
the same way. The stage now destroys every signal wire and routes the whole
block again on the incremental global route's guides, which converges like
the stage's own detailed route.

The second try (repair margins of 0, 5 and 5 ps) routed with no violations,
and ``signoff run --only parasitics,corners,slack,clocks,electrical``
gave:

=========================== ================================ ================================
check                       third pass                        ECO, second try
=========================== ================================ ================================
setup, func, SS             -25.7 ps, 5 endpoints             -10.5 ps, 2 endpoints
hold, FF, func and shift    -10.1 ps (shift), 21 endpoints    -1.2 ps, 1 endpoint (a scan link)
signal slew at SS           220 pins                          47 pins, worst 667.5 ps
clock slew at TT            184 pins, worst 137.6 ps          passes
parasitics                  passes                            fails: one new leaf net unrouted
=========================== ================================ ================================

The halved leaf ``clknet_clkleaf_70_half`` had been made before the
incremental global route started, so it got no guide and was left
unrouted. The full route moved setup by about 18 ps and hold by about 6 ps
from the repair's own view, and ``repair_design`` left the detoured nets
alone, since it sizes its buffering by the Steiner tree, which is short.
Sign-off's sink arrivals of this try give the first extracted figures of
the partition's own tree:

====== ============ ============ ========== ==========
corner first (ps)   last (ps)    mean (ps)  spread
====== ============ ============ ========== ==========
SS     245.9        289.0        264.9      43.1
TT     188.2        225.4        205.3      37.2
FF     157.0        192.7        173.4      35.7
====== ============ ============ ========== ==========

The plan's 240 ps and 40 ps are met at TT and FF and missed at SS.

The third try started the incremental route before any edit, checked that
every net with two pins or more is routed, and repaired with margins of
20 ps for setup, 10 ps for hold and 20% for slew, with wires bounded at
80 um. The repair went further (188 slew violations, 710 buffers in 675
nets, 42 hold buffers, 54 setup endpoints to +20.9 ps in its own view;
1,010 cells new, moved or resized), and the whole route converged more
slowly than the stage's own::

   violations after each round: 22531 5390 4410 842 578 514 491 441 441 367
   266 86 23 20 19 19 3 3 3 3 3 1 1 1 ...

It held one violation from round 22 on, and round 49 ran for over half an
hour without ending, so we stopped it at 02:03 with nothing written. The
router's report of that violation was never written, so its place is not
known.

The fourth try is the committed stage: the third try's repair and a
detailed route bounded at 30 rounds. It first had a stage of its own that
routed again, with every other wire kept, each net that the router's report
named at a violation left over. Its route
repeated the third try's rounds exactly and ended at round 30 with the same
single violation, a metal spacing on M2 between ``net7986`` and the edge of
bank 0 of the second half. Its own extraction (the stage's report, not
sign-off's) read worse than the second try:

=========================== ================= =================
stage's own figures         second try        fourth try
=========================== ================= =================
setup, SS                   -10.5 ps          -19.3 ps
hold, FF                    -1.2 ps           -44.5 ps
clock pins over 55 ps, TT   4                 40
pins over slew or cap       48                83
=========================== ================= =================

The hold miss is a clock fault of the ECO itself. The halved leaf of
``_77445__split8`` (the wdata registers of bank 2 in the first half) was cut
at its median, and its first half kept the two registers that lie 40 and
25 um from the others. Its gate ended 8 um below the column of registers it
drives, and that leaf's net reads 58 ps of wire and 175 ps of slew at FF, so
the registers are clocked 90 ps after the ones that feed them. The margins
and the 80 um wire bound added 710 buffers, and the whole route moved
setup and slew back by more than the margins. So the committed stage makes
the partition worse than its second try did. A leaf should be cut around its
outliers, with the gate copy placed on a legal site among its registers,
and the repair kept to the second try's size. The route-fix stage, given the one net ``net7986`` and no global route at
all, diverged exactly like the ECO's first try (1,976,835 violations at 80%
of its first round), so the cause of that divergence is the detailed
router's incremental mode on this database, not the incremental global
route. We stopped it. The stage after the ECO (``12_eco_check``,
``flow/eco_check.tcl``) now only lists the nets at the router's remaining
violations and stops the flow on an unrouted net.

The check for unrouted nets was run once on a bad input: ``flow/eco_check.tcl``
on the second try's ``12_eco`` database stopped with::

   eco check: 0 violations, 0 nets at them
   Error: eco_check.tcl, 45 eco check: 1 nets are not routed: clknet_clkleaf_70_half

Whole sign-off run
------------------

One whole ``signoff run`` (``-j 10``) on ``13_final`` of the committed flow
(the fourth try) gave SIGNOFF FAIL: 21 checks passed, routing, drc, lvs,
clocks and record failed, and slack and electrical stayed open::

   fail setup/func/SS: -0.019949 ns, in_data[112] to u_sample_input.in_data_q[112]$_DFF_P_/D; 13 of 15478 endpoints miss
   fail hold/func/FF: -0.044513 ns, u_beam_buffer.write_word[411]$_SDFF_PP0_/QN to u_beam_buffer.gen_half[0].gen_bank[2].u_sram.wdata[27]$_DFF_P_/D; 22 of 15478 endpoints miss
   fail slew/func/TT: 177.16 ps (at most 60), u_beam_buffer.write_word[349]$_SDFF_PP0_/CLK; 23 of 7183 pins over
   fail rules/Corner_Spacing/M3: 4689 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 14139 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS

Power (89.7 mW at TT, an estimate on the typical-only SRAM model), ir
(0.71%), gatesim, equiv, rtl, bench, coverage, mutants, crossings, sdc and
the goals (die 19,917 um2) passed. Sign-off's routing check counts 7,858
rule violations in the ECO's route, mostly corner spacing on M2 to M5,
where the third pass's own route had none and the ECO's detailed router
counted one. The ECO routes from the same database, tracks and rules as
the stage ``11_detail_route``. We did not find what differs before the
session ended. So the ECO as it stands makes the partition worse at
sign-off, and the third pass's ``11_detail_route`` remains the best routed
partition (setup -25.7 ps, shift hold -10.1 ps, 220 slew pins, 184 clock
slew pins, routing clean). The run was not recorded in runs/signoff.csv.

The layout picture of this database (``13_final`` of the fourth try, drawn
by ``flow/image.tcl`` and scaled down) is runs/beam_partition_eco_routed.png.

After that run the unrouted-net check was taken out of ``flow/eco.tcl``,
since ``flow/eco_check.tcl`` runs the same check on the same database as the
next stage. The change alters no cell or wire, but the stage's stamp
changes, so the next ``make`` runs ``12_eco`` again; the figures above come
from the stage as it stood at 99a8a9a.
