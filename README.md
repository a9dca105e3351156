# Chinaberry-BSC beamspace combiner

The uplink hybrid beamspace combiner of a millimetre-wave radio unit, built on
ASAP7 at 1.06 GHz (943 ps). Eight copies of one hardened partition
(`beam_partition`: 16-point spatial DFT, per-PRB beam selection, 16-to-L
crossbar, ping-pong beam buffer on eight 256x64 SRAMs, block-floating-point
compressor) sit in two columns of four under the top level
(`beamspace_combiner`: AXI4-Lite control, symbol timing, input pipeline and
four 256-bit fronthaul streams). The beam lane count is L = 6.

<img src="runs/beamspace_combiner_routed.png" width="480" alt="routed top, fifth pass">

The routed top of the fifth pass, with the eight partitions in two columns of
four and the top's own logic in the channels between them.

The design is **not signed off**, at either level, on its current RTL.

The RTL changed for design reviews R15 and R16 (doc/design_review.rst): the
top now numbers each carrier's symbols and both polarizations' halves of a
symbol carry one number, the join discards a head that has waited alone for
160 cycles, and each PRB of a partition takes its steering words and alias
fields from one configuration. Two fresh reviews of the change rejected its
first two states; the faults they showed are mended and each has a bench
run. No review has judged the final state yet.

The partition was built once on the new RTL (runs/2026-12-27-partition-fourth-pass.rst).
`signoff run --record` on it gives SIGNOFF FAIL with 25 checks passed: setup
misses by 18.4 ps at eight relay inputs, one clock leaf gives 77.4 ps of
slew against 60 ps, and two nets give up to 358 ps of slew against 320 ps.
Its previous RTL was signed off on 7ed2598 (SIGNOFF PASS, +15.5 ps); that
database is not the design any more.

The top has been built to its global route only, on the new partition's
views; the flow's gate for the detailed route (-15 ps at SS) is not met
(runs/2026-12-27-top-numbering.rst). Figures that rest on the typical-only
SRAM model, on the partition's views or on wires estimated before extraction
are estimates.

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| subcarrier rate per partition | at least 530 M/s | 530.2 M/s at both levels | bench workload, partition c20128f, top e79d0eb |
| section latency | at most 36 cycles | 21 at the partition's ports, on RTL and netlists; 26 from `rx` to `fh` at the top | bench and gatesim, partition 818b129, top 1b0ad24 |
| withdrawn 256x128 shape | none at any level | none, the GDS of both levels included | `make check-withdrawn`, 280fee6 |
| partition setup at SS | met | +15.5 ps (the spatial DFT's adder from `in_data_q[84]`); before: -25.7 ps (c9456fa), -328.7 ps (second pass) | `signoff run --record`, 7ed2598; c9456fa; 66c4cdd |
| partition hold at FF | met | +3.0 ps (table write data into the alias SRAM), both modes; at SS +33.9 ps functional and +15.4 ps shift, at TT +21.7 and +10.1 ps; before: -10.7 ps (c9456fa) | `signoff run --record`, 7ed2598; c9456fa |
| top setup at SS | met | -353.7 ps (`fh2_ready` into a join), fifth pass; on the signed-off partition's views -51.2 ps at the global route (a scan input into the north row, estimate) | `signoff run --record`, 1b0ad24; `12_global_route` trial, 1a8bb10 |
| top hold at FF | met | -40.5 ps; +15.0 ps after the hold stage on the global route, and +15.5 ps at SS on the global route (estimates) | same; `12_route_hold` and `12_global_route`, f55b03e and 9e1da79 |
| core insertion delay | at most 595 ps (plan: 240 ps inside the partition, skew 40 ps) | 657.9 ps mean at SS, 316.5 ps of it inside the partition (fifth pass); 585.7 ps at the global route on the signed-off partition's views, 245.0 ps of it inside (estimate, 1a8bb10); inside the signed-off partition 263.4 ps mean at SS (243.4 to 292.0 ps), 204.4 ps at TT (187.0 to 233.7 ps), 172.8 ps at FF (156.7 to 203.3 ps), routed and extracted | `signoff run --record`, 1b0ad24; `12_global_route` trial, 1a8bb10; `signoff run --record`, 7ed2598 |
| control insertion delay | at most 420 ps | 553.9 ps mean at SS (fifth pass); 438.7 ps at the global route (estimate) | `signoff run --record`, 1b0ad24; `12_global_route` trial, 1a8bb10 |
| port registers | within 47.2 ps of their mean | top 73.0 ps at FF; partition 30.2 ps at FF | `signoff run --record`, 1b0ad24; `signoff run --record`, 7ed2598 |
| core skew, both levels flat | within 100 ps | 788.5 ps at SS and 610.6 ps at FF over all registers (fifth pass) | `make check-flat`, cdbf9c0 |
| static IR drop | 1.0% partition, 2.0% top, 3% both levels | partition 0.712% VSS and 0.573% VDD at 90.1 mW (estimate); top 1.657% VDD and 2.451% VSS at 756.6 mW, each partition at its own run's 91.44 mW (estimate); both levels 2.365% VDD and 3.161% VSS (second-pass partition) | `signoff run --record`, 7ed2598; `signoff run --only power,ir` on the fifth pass, configuration of 5dcd1e0; `make check-ir`, 2464851 |
| partition outline | 53% utilization, at most 20,100 um2 | 53.0% at the floorplan, 288.1 x 69.1 um (19,917 um2) | `flow/check_targets.py` and `signoff run`, 66c4cdd |
| top outline | near 2:1, channels at most 12 um, at most 206,000 um2 | 611.3 x 329.4 um (201,356 um2, 1.86:1), widest channel 11.88 um | `flow/checks/outline.py` and `signoff run --record`, 1b0ad24 |
| SLVT share | at most 25% per level | partition 10.7%, top 11.6% | `flow/checks/slvt_share.py` on the sign-off netlist of 7ed2598; `make check-slvt`, 1b0ad24 |
| scan chains | at most 400 flops, inside their level | 24 chains of 299 or 300 per partition, 16 of 383 or 384 at the top; all shift their pattern through the final netlists | `flow/checks/scan_shift.py`, partition 7ed2598, top 1b0ad24 |
| routing | partition to M6, top to M7, clean | partition clean; top 18 shorts at six partition pins (fifth pass) | `signoff run --record`, 7ed2598; `signoff run`, 1b0ad24 |
| DRC and LVS | clean | both pass on the partition and on the top's fifth pass | `signoff run --record`, 7ed2598; `signoff run`, 1b0ad24 |
| design review findings R1 to R14 | covered | R1 to R13 by bench runs, R6, R7, R12 and R13 (timing) open; R14 fixed in 758f9e8, whose review found a case it gets wrong (`reset_skew_long` fails); a revision was rejected by its own review and taken out | bench, 758f9e8; `reset_skew_long` on 5c6e8c0 |
| coverage | 90% of lines and branches | partition 99.75% and 99.69%; top 99.49% and 99.18% on the R14 fix with the four-carrier cases, before `reset_skew_long`, which now fails | `signoff --only coverage`, partition on the benches of 9d46d84 and RTL of e79d0eb, top on the benches of ab23846 and RTL of 758f9e8 |
| mutants | the sign-off bars | partition 29 of 30 and 19 of 20; top 27 of 30 and 19 of 20 on the R14 fix, before `reset_skew_long` | `signoff --only mutants`, same |
| four-state simulation | no control output unknown after reset | 0 unknown values in 1,500 cycles | `tests/four_state.py`, 758f9e8 |

Cells are information, not targets. Nothing is padded or cut to meet an
estimate.

| level | estimate | planned | measured | what sets it | run and commit |
|---|---|---|---|---|---|
| partition | 26,000 | 44,500 | 44,434 at synthesis, 47,665 after tree and hold repair | the full-rate DFT, the compressor and the buffer's write side (about 15,700, 8,700 and 7,200 cells), and one inverter per QN flop | flow of d74388a |
| top, its own | 14,000 | 23,000 | 23,834 at synthesis (6,198 flops) with the fix of R14, 23,177 before; 40,426 after tree, timing and hold repair on the fifth pass | the flops and their inverters, about half | synthesis of 61e9a62; flow of 46e9693 |

## Open items

The sign-off misses stand in signoff/pending with their figures.

- Top timing: the fifth pass misses setup at `fh2_ready` and hold in the
  joins. On the signed-off partition's views the top has reached its global
  route only, at -51.2 ps (flow of 1a8bb10, RTL before the fix of R14). What
  is left there: scan inputs into the north row in the functional mode (179 ps
  of wire against 128 ps left of the 472 ps budget; the flow now takes the
  north row's scan ports to the north edge), and the fronthaul ready inputs
  into the joins' slices (132 ps of M2 and M3 wire from an enable tree's
  root to a branch). On the RTL of the first R14 fix the global route reads
  -114.8 ps with 10 overflowing gcells (trial on the flow of ca7e586): a
  join's slice register, an SDFHx1 that the resizer may not size, drives its
  key compare 31.6 fF away at 407 ps of slew. The same RTL had put an
  AOI211x1 on a lone enable leaf 27.9 fF away (-89.6 ps at the tree stage),
  which the flow now mends with a drive buffer. The revised R14 RTL has not
  been built. Hold at FF on the global route, the detailed route, sign-off
  and flat timing have not been run on these views
  (runs/2026-12-27-top-global-route.rst).
- Design review R14: the fix in the joins (758f9e8) passes `reset_skew` and
  `reset_skew_sweep`, but its review found that the run count stops at 63
  where symbol order breaks at 64 (`reset_skew_long` fails, so the top's
  coverage and mutants checks fail), that the first-beat and `strobe_seen`
  nets cross the die to the joins with no register where they arrive, and
  that the specification states the rule in three places and not exactly.
  A revision (8455c91) that counted to 127 and stopped a join past that
  bound was rejected by its own review, since the stop also silences every
  carrier when both polarizations took the same 128 symbols with no strobe
  after a reset, and was taken back out (doc/design_review.rst, R14).
- Clock insertion: the control clock reads 438.7 ps at the global route
  against 420 ps; the core clock's 585.7 ps meets 595 ps there. The port
  register spread and flat skew have not been measured on these views.
- Top routing: 18 shorts at six partition pins on the fifth pass. The
  abstract now opens each pin's layer around the pin (`make
  check-pin-access` passes on it and fails on the old one); the top has not
  been routed with it.
- Top IR drop: 2.451% on VSS against 2.0% on the fifth pass, and 3.161% over
  both levels against 3% (`make check-ir`). Top power passes at 756.6 mW.
- Partition: signed off on 7ed2598. The plan's tree targets stay open
  (263.4 ps mean insertion at SS against 240 ps, spread 46.6 to 48.6 ps
  against 40 ps). Hold at FF passes by 3.0 ps. The global route's setup
  estimate moves by up to 100 ps between routes of nearly the same
  placement; the ECO on the routed wires closed the last miss
  (runs/2026-12-26-partition-small-eco.rst).
- Flat timing across both levels (`make check-flat`) fails on the fifth
  pass. The 1,160 relay skid registers of the west copies, whose relay the
  top ties off, are stopped in the functional mode and listed by name.
- Six mutants survive. Five are unreachable from valid stimulus for the
  reason that the specification's test plans give: at the partition the drop
  marker flag cleared in the cycle that sets it and `beam_select` loading
  `offset_q` in every cycle, at the top a compressor rounding mask bit,
  `beam_select`'s `entry_q` bit 11 and `sample_pass`'s reset of
  `east_valid_q`. The sixth is reachable: `runs_differ` stuck at 0 in the
  key match (`keys_equal`) of the join of carrier 3. `reset_skew_sweep` now
  gives every carrier a symbol that one polarization alone took after a
  reset, but in every case the other half's next head is the strobes'
  symbol 0, whose key differs, so a head of the run never meets an equal
  key outside it. Killing it needs a case in which the strobes' symbol 0
  leaves nothing at the other half, so that its symbol 1 meets the lone
  symbol's equal key.
- Bench weaknesses: the crossbar's saturation at -32768 is unreachable from
  samples. `partition:full_half` places the stalls that hold a drop marker
  for this RTL's output pipeline at L = 6, so a change of that pipeline's
  depth needs new offsets in its generator, and it does not compare
  `status_drops`, which the specification leaves at 2 or 3 per case.
- Every slack inside the partition and every power and drop figure rest on
  the typical-only SRAM model.
- No complete hand-off set has been built and read back, and `make signoff`
  has not been run from a clean checkout.

## Building

The tools needed are Yosys (with read_slang), OpenROAD, Verilator, Icarus,
KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the machine's `signoff` command, which is
the project's sign-off. `build/` holds every result and may be a link to a
cache folder. Stages are redone when the content of their inputs changes.

```
make kit                  # run-time copy of the ASAP7 platform without the 256x128 shape
make partition-route      # partition: synthesis, floorplan, grid, scan, placement, tree, clock leaves, repair, routing
make partition-final      # ECO on the routed wires, threshold-voltage swap on the final wires, final database and GDS
make top-abstract ABSTRACT_SOURCE=13_final   # partition views from the routed database, one corner a session
make top-timing           # the top to its tree and hold repair
make handoff              # hand-off views of each level (GDS, LEF, Liberty, netlist, SPEF, SDC) into build/handoff/
make signoff              # both levels to GDS and views, sign-off and the own scripts
make check-all            # own scripts on the signoff run folders of both levels
make test                 # the continuous-integration checks (.ci/run calls this)
```

`make test` runs the model's self-test, the vector freshness check, the
withdrawn-shape check and its own bad-input test, the four-state simulation,
`signoff run --only lock,design,bench`, `--only mutants` and `--only coverage`
on both levels, the partition flow to detailed placement with its floorplan
and scan target check, and `signoff run --early` on the placed partition and
on the synthesized top, in seven lanes side by side. The flow starts at once
and the steps that read the placed partition follow it in two lanes, while the
combiner's bench, coverage and mutants each build their model in a separate
lane. It ends with a `N passed, N failed` line. Its last run, on commit c3530ed from
an empty build folder and an empty HOME, passed 17 of 17 in 2,310 s, against
an aim of about 20 minutes: the combiner's coverage lane alone took 2,309 s,
most of it building the bench's model, while other runs shared the machine.
The top's coverage and mutants steps end SIGNOFF PARTIAL with their checks
open, since `reset_skew_long` fails and both stand on the pending list.

```
rtl/partition   partition units          rtl/top    top-level units
rtl/lib         SRAM, clock gate and clock mux wrappers
sim             simulation models of the macros and kit cells (never synthesized)
model           bit-exact Python model and vector generators
tb              self-checking benches of both levels and the four-state bench
tests           CI driver, vectors (tests/cases), four-state driver
flow            Yosys and OpenROAD stages, settings, constraints (flow/sdc),
                the top's stages (flow/top) and the own sign-off scripts (flow/checks)
signoff         sign-off configurations, locked limits and pending items
doc             specification, interface, integration notes and design review
runs            run table, run records, layout pictures
```
