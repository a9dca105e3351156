Status of both levels after the top's fifth pass
================================================

This record gathers where both levels stood at commit 5f4f78e, with the
detail behind the short table of targets. Each figure names its run. Figures
that rest on the typical-only SRAM model, on the partition's views or on
wires estimated before extraction are estimates.

Partition
---------

The partition's second pass (commit 66c4cdd builds it) went through one full
``signoff run``: SIGNOFF OPEN. 24 checks pass, among them rtl, equiv,
gatesim (16 of 16), drc, lvs, ir (0.71%) and power (91.4 mW), and the
figures went into runs/signoff.csv (213d1fd). Four checks stay open in
signoff/pending: slack (setup -328.7 ps, hold -85.5 ps), clocks (port
registers 121.7 ps from their mean), electrical (135 slew pins) and routing
(2 M2 spacing violations). Its ECO stage did not finish, so the final
database comes from the detailed route.

Routed and extracted, the second pass misses setup by 328.7 ps on the relay's
ready output and by 182 ps on the pass and relay inputs, and hold by
85.5 ps at FF. The reworked ECO stage repairs these in estimate (setup
-24.9 ps, hold +5.0 ps) in about ten minutes, but its detailed route diverged
in the first round. The hold misses come mostly from two SRAM clock buffers
about 70 um from their parent, which clock the SRAMs 108 ps after the
write-data registers at FF, and from the reader leaf 90 um from its parent.
Both need a new tree and route of the partition. Trials at the global route
found the pass and relay registers placed up to 290 um from their pins, and
the east clock branch 120 to 135 ps later on routed wires than at placement
(run record Partition, third-pass trials at global route).

The project's own checks on the second pass pass: scan shift (24 chains of
299 or 300, each shifting its pattern through the final netlist of the
sign-off run, 7,183 flops), SLVT share (9.6%) and the withdrawn shape (GDS
included).

Top
---

The top's RTL fits its scan chains and is frozen. Its fifth pass (flow of
commit c067453, with the final stage of 280fee6) is routed, streamed to GDS
and through one whole ``signoff run`` in both modes with ``--record``, on the
configuration of 1b0ad24. The figures are in runs/signoff.csv since 4c1667a.
The verdict is SIGNOFF FAIL. 19 checks pass, drc among them (0 judged
violations on 410 of 2,046 windows), with lvs, bench (13 of 13), gatesim (20
of 20), coverage, mutants, sdc, constrained and exceptions. equiv, rtl,
structure and record failed only on pending rows that the run no longer
needed, and those rows are gone. routing, power and ir (tool), slack,
clocks, electrical and levels stay open in signoff/pending. The top's scan
shift simulation passes on the same netlists (208 chains, 63,597 flops),
and ``make top-views`` wrote its hand-off views.

Repair on the routed top's extracted wires brought its setup from -350.8 to
-28.0 ps and its hold to +2.6 ps (estimates), but the detailed route of that
repair did not converge. The current flow (b18a67a) therefore repairs on the
global route's wires instead. It also buffers every port and ``scan_en``,
and guards the rail stacks, where OpenROAD's drop reads 1.32% and 1.79%. That
flow ran to the global route and its hold stage and was not routed, since
setup stood at -318.9 ps there and the hold stage's route overflows (run
record Top, whole sign-off run, scan shift and repair on routed wires).

Routed and extracted, with the partitions by their views, the fifth pass
misses setup by 353.7 ps at SS where ``fh2_ready`` reaches the load enable
of a join's 256-bit output register, through two hold buffers and a buffer
with 94 loads, within its 425 ps budget. Hold misses by 40.5 ps at FF in the
joins. 6,150 SE pins on ``scan_en`` break the slew limit and 236 input ports
meet logic with no buffer, and the flow of b18a67a buffers both. A repair
after the detailed route, tried by hand and not in the flow, reached
-28.0 ps setup and +2.6 ps hold on estimates, but the incremental detailed
route of its 9,917 nets did not converge, whether every net or only those
nets had guides. The flow now repairs setup and hold on the global route's
wires. At the global route it reads -318.9 ps (a scan output in the
functional mode, 430 um from its chain's last flop), -194.4 ps on
``fh2_ready`` and -86.8 ps on the tables. Its hold stage brings FF hold from
-49.0 to +14.5 ps but leaves 43 gcells over capacity, so it was not routed.
Routed again in full after that repair, the same database read -53.9 ps,
since hold on the global route's wires moves from one route to the next by
more than the margin. The specification now gives the scan outputs 472 ps
in the functional mode (Port budgets of the top level), which that scan
output misses.

The 18 routing shorts lie at six partition pins, where the joins' stream
inputs are reached through an access stack that enters the partition's
obstruction. The obstruction covers the whole block on M1 to M6, pins
included, so the abstract needs openings around its pins, or the access has
to stay on M4.

Sign-off's power and ir checks stop before any analysis. The locked top
limits give SRAM powers, and sign-off wants each SRAM to be a macro of the
top's layout, while here they sit inside the partitions (pending, tool; seen
again with signoff 1.6d). The stand-in, OpenROAD's static analysis at the
bump sites, reads 2.27% (VDD) and 2.51% (VSS) at ``11_scan_hold`` of the
fifth pass against 2.0%, since that pass keeps only every fourth rail stack
in the channels (0.61% and 0.65% with all of them, 1.34% and 1.62% with an
end guard in an experiment). The flow of b18a67a keeps the end guard and
reads 1.32% and 1.79%.

Top insertion reaches 648.6 ps against 595 ps and the control clock
585.9 ps against 420 ps (estimates, with a partition insertion of 316.5 ps
from its views). Sign-off reads 657.9 ps and 553.9 ps on the
routed fifth pass. The control registers in the row channel below the north
row are fed up the middle channel. Skew over all registers of both levels has
not run on routed data.

The project's own checks on the fifth pass, on the sign-off run's netlist
and parasitics: SLVT share 11.6% PASS, the withdrawn shape PASS on both GDS
and the outline PASS. Flat timing across both levels (``make check-flat``)
fails with -335.4 ps of setup at SS and -84.9 ps of hold at FF in the
functional mode, -184.8 ps of setup (tables into a partition) and -62.1 ps of
hold (a partition reset) between the levels, and 1,160 registers of the
tied-off relay slices whose clocks are constant, left untimed, which the
script counts as a failure. The top's scan shift simulation passes: 208
chains, the partitions' included, 63,597 flops.

Results in detail
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 40 26

   * - target
     - specification
     - measured
     - run
   * - subcarrier rate per partition
     - at least 530 M/s
     - 530.2 M/s
     - ``signoff --only bench``, partition (c20128f) and top (e79d0eb)
       workload
   * - section latency at the partition ports
     - at most 36 cycles
     - 21 cycles (every section checked for exactly 21), on RTL and on the
       synthesized and final netlists
     - ``signoff --only bench`` and ``--only gatesim`` (16 of 16),
       partition, 818b129
   * - withdrawn 256x128 shape
     - none at any level
     - none in RTL, netlists, databases, the partition's final GDS or the
       top's GDS (byte search)
     - ``make check-withdrawn`` on the fifth pass (280fee6)
   * - partition cells (information)
     - estimate 26,000, planned 44,500
     - 44,434 at synthesis, 47,665 after tree and hold repair; the sign-off
       configuration plans 52,000, twice the estimate
     - partition flow of d74388a, ``9_timing``
   * - top cells of its own (information)
     - estimate 14,000, planned 23,000
     - 23,177 at synthesis, 23,965 placed, 40,426 after the tree, timing and
       hold repair; the sign-off configuration plans 28,000, twice the
       estimate
     - top flow of 46e9693, ``1_synth`` and ``11_scan_hold``
   * - partition setup at SS
     - met
     - -328.7 ps routed and extracted (second pass); first pass -194.8 ps
       (818b129); second pass -138.2 ps at placement, -301.3 ps at global
       route (estimates)
     - ``signoff run`` and ``--only slack``; flow reports
   * - partition hold at FF
     - met
     - -85.5 ps routed and extracted (second pass); first pass -54.9 ps
       (818b129); second pass +6.8 ps at placement, -88.3 ps at global route
     - same
   * - top setup at SS
     - met
     - -353.7 ps routed and extracted (``fh2_ready`` into ``fh2_data``, 3,405
       of 16,142 endpoints), -223.8 ps at TT, -158.8 ps at FF; output setup
       -65.4 ps (a scan output); the flow of b18a67a at global route
       -318.9 ps after its repair there (estimate)
     - ``signoff run --record`` on the fifth pass (1b0ad24);
       ``12_global_route`` of the flow of b18a67a
   * - top hold
     - met
     - -11.7 ps at SS, -24.6 ps at TT, -40.5 ps at FF (454 endpoints, the
       joins' registers), output hold -8.0 ps at FF, the same in shift mode;
       the flow of b18a67a on the global route's wires at FF: -49.0 ps (1,295
       endpoints) before its hold stage, +14.5 ps after it (estimates; that
       stage's route leaves 43 gcells over capacity)
     - same; ``12_route_hold`` of the flow of b18a67a
   * - core insertion delay
     - at most 595 ps
     - top 657.9 ps mean core arrival at SS, routed and extracted, with the
       partition's registers by its views (316.5 ps inside); partition
       298.8 ps mean at its port registers (818b129)
     - ``signoff --only clocks``, top fifth pass (280fee6)
   * - control insertion delay
     - at most 420 ps
     - 553.9 ps mean at SS, routed and extracted
     - same
   * - core skew, both levels
     - within 100 ps
     - port registers of the top 73.0 ps from their mean at FF (47.2 ps
       allowed); flat over all registers of both levels: see ``make
       check-flat`` (``flow/checks/flat_timing.py`` reports latency per
       register); partition port registers 82.5 ps (818b129)
     - same
   * - static IR drop
     - 1.0% partition, 2.0% top
     - partition 0.95% (6.7 mV at 92.0 mW, 818b129, estimate), sign-off
       0.71% (second pass); top: sign-off's power and ir stop at the locked
       SRAM powers, since the SRAMs are inside the partitions (pending,
       tool); OpenROAD's analysis at ``11_scan_hold`` 2.27% VDD and 2.51% VSS
       with the thinned stacks (0.61% and 0.65% with all of them, 1.34% and
       1.62% with the end guard, an experiment); the flow of b18a67a, which
       keeps the end guard, 1.32% VDD and 1.79% VSS at ``11_scan_hold``
     - ``signoff run --record`` (power and ir stop as before with signoff
       1.6d); ``flow/top/ir.tcl`` on the fifth pass and on the flow of
       b18a67a
   * - partition utilization
     - 53%
     - 53.0% at the floorplan (the target check), 58.8% after tree and hold
       repair (first pass)
     - ``flow/check_targets.py``, flow reports
   * - top outline
     - near 2:1, channels at most 12 um
     - 611.3 x 329.4 um (1.86:1), widest channel 11.88 um
     - ``flow/checks/outline.py`` on the fifth pass's ``6_final.odb``
   * - SLVT share
     - at most 25% per level
     - partition 9.6%, top 11.6% (final netlists of the sign-off runs)
     - ``make check-slvt`` (partition second pass, top fifth pass)
   * - scan chains
     - at most 400 flops, 24 per partition, 16 top
     - partition 24 chains of 299 or 300, each shifting its pattern through
       the final netlist of the sign-off run (7,183 flops); top 16 chains of
       383 or 384; with the partitions' 192, all 208 chains shift their
       pattern through the top's final netlist (63,597 flops)
     - ``flow/checks/scan_shift.py`` on the sign-off runs' final netlists
       (partition second pass, top fifth pass); ``flow/scan_chains.py``
       reports
   * - routing
     - partition to M6, top to M7, clean
     - partition routed on M2 to M6, 2 M2 spacing violations (second pass);
       top routed on M2 to M7, the detailed router left 18 shorts at six
       partition pins, and sign-off's routing check fails on them
     - ``signoff run`` of the partition; top ``13_detail_route`` and
       ``signoff --only`` (fifth pass)
   * - design review findings R1 to R13
     - covered
     - all by bench runs; R6, R7, R12 and R13 (timing) open
     - Design review
   * - coverage
     - 90% of lines and branches
     - partition 99.8% and 99.7%; top 99.48% and 99.16%
     - ``signoff --only coverage`` (partition RTL of c20128f; top on
       46e9693, RTL of e79d0eb)
   * - mutants
     - the sign-off bars
     - partition 29 of 30 and 19 of 20; top 27 of 30 and 20 of 20
     - ``signoff --only mutants`` (partition RTL of c20128f; top on
       46e9693, RTL of e79d0eb)
   * - four-state simulation
     - no control output unknown after reset
     - 0 unknown values in 1,500 cycles
     - ``tests/four_state.py`` on e79d0eb

Benches and mutants
-------------------

Five mutants survive. Each was studied and is believed unreachable from valid
stimulus: the drop marker flag never set on a half (the reader's order rules
out the case), ``beam_select``'s ``offset_q`` load stuck on (only an abandoned
section is affected), a compressor rounding mask bit (the exponent never
exceeds 8), ``beam_select``'s ``entry_q`` bit 11 (the entry never exceeds
1,578 at L = 6) and ``sample_pass``'s reset of ``east_valid_q`` at the top
(only a reset shorter than the minimum shows it).

The benches have these weaknesses. No run reaches a half that is full but
unread when a section's first pair is due, so a narrower busy rule of the
beam buffer would also pass. A run of drops before the first kept section
after a reset sends no drop marker. The crossbar's saturation at -32768 is
unreachable from samples. The sample points of ``CURRENT`` and
``JOIN_DISCARDS`` are not swept.

The top's four-state simulation resolves the control clock only because
Icarus takes the else branch of an ``if`` whose condition is unknown. A
gate-level four-state simulation would show ``clk_ctrl`` unknown, since the
control reset reaches the core only through a ``clk_ctrl`` register. Real
flops start at 0 or 1, so the silicon is not affected.

The ready inputs (``out_ready``, ``relay_out_ready``, ``fh{c}_ready``, the AXI
ready and valid inputs) reach their flops through the load enable of a
register slice or of the join's output register, since a full-rate
valid/ready stream needs it. Every other port goes straight to or from a
flop.

RTL freeze
----------

The RTL of both levels is frozen at e79d0eb. The partition RTL is unchanged
since c20128f. The top's last changes fitted its own flops to the 16 scan
chains (8,753 to 6,133), took the join's flops off the clock gates after an
independent review (design review R12 and R13), and moved the status copy to
the core clock after a bench run found a race in simulation. Later changes
to the RTL need a reason from a report, a review or a failing test, named in
the commit. The top's timing (see Top above) will need one.

Pictures
--------

.. image:: beamspace_combiner_routed.png

The routed top of the fifth pass (1b0ad24).

.. image:: beamspace_combiner_placed.png

The placed top of the fourth pass (flow of 46e9693).

.. image:: beam_partition_routed.png

The routed partition of the second pass (66c4cdd).
