# Chinaberry-BSC beamspace combiner

The uplink hybrid beamspace combiner of a millimetre-wave radio unit, built on
ASAP7 at 1.06 GHz (943 ps). Eight copies of one hardened partition
(`beam_partition`: 16-point spatial DFT, per-PRB beam selection, 16-to-L
crossbar, ping-pong beam buffer on eight 256x64 SRAMs, block-floating-point
compressor) sit in two columns of four under the top level
(`beamspace_combiner`: AXI4-Lite control, symbol timing, input pipeline and
four 256-bit fronthaul streams). The beam lane count is L = 6.

![routed partition](runs/beam_partition_routed.png)

The design is **not signed off**. The partition's second pass (commit
66c4cdd builds it) went through one full `signoff run`: SIGNOFF OPEN, 24
checks pass (among them rtl, equiv, gatesim 16 of 16, drc, lvs, ir 0.71%,
power 91.4 mW) and four stay open in signoff/pending: slack (setup -328.7 ps,
hold -85.5 ps), clocks (port registers 121.7 ps from their mean), electrical
(135 slew pins) and routing (2 M2 spacing violations). Its ECO stage did not
finish, so the final database comes from the detailed route. The top's RTL
fits its scan chains and is frozen. The top's third pass places each unit
of its logic in the channel that the plan gives it: after hold repair its
placement estimate reads -174.0 ps at SS (from -2,041 ps), but its global
route still overflows (39.2% of the resources, 245,109 overflow, from 105%
and 1,807,211), mostly over the partitions where the top has only M7, so
the top was not routed and has no GDS, views or `signoff run`. Top figures
come from commit 75e5c65 (the flow of the third pass, on the partition views
of the second pass). Figures that rest on the typical-only SRAM model, on the
partition's views or on wires estimated before extraction are estimates.

![placed top](runs/beamspace_combiner_placed.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| subcarrier rate per partition | at least 530 M/s | 530.2 M/s | `signoff --only bench`, partition (c20128f) and top (e79d0eb) workload |
| section latency at the partition ports | at most 36 cycles | 21 cycles (every section checked for exactly 21), on RTL and on the synthesized and final netlists | `signoff --only bench` and `--only gatesim` (16 of 16), partition, 818b129 |
| withdrawn 256x128 shape | none at any level | none in RTL, netlists, databases or the partition's final GDS (byte search); the top has no GDS | `flow/check_withdrawn.py`, grep of the partition GDS (second pass) |
| partition cells | about 26,000 (lock plans 52,000) | 44,434 at synthesis, 47,665 after tree and hold repair | partition flow of d74388a, `9_timing`; open |
| top cells of its own | about 14,000 (lock plans 28,000) | 17,694 at synthesis, 24,702 placed, 43,032 after the tree, timing and hold repair | top flow, third pass, `11_scan_hold`; open |
| partition setup at SS | met | -194.8 ps routed and extracted (818b129); second pass -138.2 ps at placement, -301.3 ps at global route (estimates) | `signoff --only slack`; flow reports; open |
| partition hold at FF | met | -54.9 ps routed and extracted (818b129); second pass +6.8 ps at placement, -88.3 ps at global route | same; open |
| top setup at SS | met | -174.0 ps after timing repair (the clock control's reset into the divider); after hold repair the interfaces read +137 ps or more at FF (placement estimates) | top flow, third pass, `10_timing` and `11_hold`; open |
| core insertion delay | at most 595 ps | partition 298.8 ps mean at its port registers (818b129, extracted), its second pass's views 316.5 ps at SS; top 669.6 ps at most (placement estimate) | `signoff --only clocks`; top `9_clock_balance`; open |
| control insertion delay | at most 420 ps | 540.3 ps (placement estimate) | top `9_clock_balance`; open |
| core skew, both levels | within 100 ps | top 64.5 ps after its clock balance (estimate); partition port registers 82.5 ps from their mean (818b129) | same; flat timing ran only with ideal clocks on placed databases |
| static IR drop | 1.0% partition, 2.0% top | partition 0.95% (6.7 mV at 92.0 mW, 818b129, estimate); top, OpenROAD's analysis of one placement: 7.36% VDD, 7.05% VSS at `7_detail_place` and 0.61% and 0.65% at `11_scan_hold` (a difference not explained) | `signoff --only power,ir`; `flow/top/ir.tcl`; top open |
| partition utilization | 53% | 53.0% at the floorplan (the target check), 58.8% after tree and hold repair | `flow/check_targets.py`, flow reports |
| top outline | near 2:1, channels at most 12 um | 607.4 x 308.9 um (1.97:1), widest channel 11.66 um | `flow/checks/outline.py` on the placed top of the third pass |
| SLVT share | at most 25% per level | partition 9.6% (final netlist of the signoff run, `flow/checks/slvt_share.py`), top 11.9% (`11_scan_hold`) | own script; flow report |
| scan chains | at most 400 flops, 24 per partition, 16 top | partition 24 chains of 299 or 300, each shifting its pattern through the final netlist of the signoff run (7,183 flops); top 16 chains of 383 or 384, not simulated on this pass | `flow/checks/scan_shift.py` on the partition; `flow/scan_chains.py` reports |
| routing | partition to M6, top to M7, clean | partition routed on M2 to M6, 2 M2 spacing violations (second pass); top global route 39.2%, 245,109 overflow, not routed | `signoff run` of the partition; top `12_global_route`; open |
| design review findings R1 to R13 | covered | all by bench runs; R6, R7, R12 and R13 (timing) open | doc/design_review.rst |
| coverage | 90% of lines and branches | partition 99.8% and 99.7%; top 99.48% and 99.16% | `signoff --only coverage` (top on e79d0eb) |
| mutants | the sign-off bars | partition 29 of 30 and 19 of 20; top 27 of 30 and 20 of 20 | `signoff --only mutants` (top on e79d0eb) |
| four-state simulation | no control output unknown after reset | 0 unknown values in 1,500 cycles | `tests/four_state.py` on e79d0eb |

## Open items

- **Top routing.** The third pass's global route (5 rounds) needs 39.2% of
  the routing resources but leaves 245,109 overflow (M3 144,125, M5 64,513),
  almost all in gcells over the partitions, where the top has M7 alone: the
  column nets of the tables (`tbl_rdata`), the partitions' scan pins and the
  joins' nets detour over partitions when the row channels (4.3 um) and the
  east channel (11.7 um) are full. The detailed route is not started on
  overflow, so the top has no routed database, GDS, views or `signoff run`.
  The joins (620 um2 each) fill 78% of their stretch of the east channel and
  spill into the row channels; a join that keeps only one skid register per
  half (the partition's output register being the other), or wider row
  channels, are the next changes to weigh (runs/2026-12-24-top-third-pass.rst).
- **Top timing** (placement estimates): -174.0 ps at SS after timing repair,
  on the clock control's reset into the divider, whose clock is taken at the
  tree's root; the worst interfaces after hold repair read +137 ps or more
  at FF. Flat timing across both placed levels with ideal clocks read
  -504.8 ps setup at SS and -13.3 ps hold at FF (`make check-flat-estimate`;
  1,160 registers of the tied-off relay slices have constant clocks and are
  untimed there, which the script counts as a failure).
- **Partition second pass.** Routed and extracted: setup -328.7 ps (the
  relay's ready output) and -182 ps on the pass and relay inputs, hold
  -85.5 ps at FF. The reworked ECO stage repairs these in estimate (setup
  -24.9 ps, hold +5.0 ps) in about ten minutes, but its detailed route
  diverged in the first round. Hold misses come mostly from two SRAM clock
  buffers about 70 um from their parent (the SRAMs clocked 108 ps after the
  write-data registers at FF) and the reader leaf 90 um from its parent;
  both need a new tree and route of the partition.
- **Clocks.** Top insertion reaches 669.6 ps against 595 and the control
  clock 540.3 ps against 420 (estimates, partition insertion 316.5 ps from
  its views). Skew over all registers of both levels has not run on routed
  data.
- **IR drop at the top**: OpenROAD's analysis of one placement reads 7.36%
  at `7_detail_place` and 0.61% at `11_scan_hold`, against 2.0%; the
  difference between the two stages is not explained, and sign-off's `ir`
  has not run on the top.
- **Sizes.** The partition is 44,434 cells at synthesis against the
  specification's estimate of 26,000, and the top 17,694 against 14,000.
  The locked limits plan 52,000 and 28,000, twice the specification's
  estimates.
- **Mutant survivors**, each studied and believed unreachable from valid
  stimulus: the drop marker flag never set on a half (the reader's order rules
  out the case), `beam_select`'s `offset_q` load stuck on (only an abandoned
  section is affected), a compressor rounding mask bit (the exponent never
  exceeds 8), `beam_select`'s `entry_q` bit 11 (the entry never exceeds 1,578
  at L = 6) and `sample_pass`'s reset of `east_valid_q` at the top (only a
  reset shorter than the minimum shows it).
- **Weaknesses of the benches.** No run reaches a half that is full but
  unread when a section's first pair is due, so a narrower busy rule of the
  beam buffer would also pass. A run of drops before the first kept section
  after a reset sends no drop marker. The crossbar's saturation at -32768 is
  unreachable from samples. The sample points of `CURRENT` and
  `JOIN_DISCARDS` are not swept.
- **Four-state start-up.** The top's four-state simulation resolves the
  control clock only because Icarus takes the else branch of an `if` whose
  condition is unknown; a gate-level four-state simulation would show
  `clk_ctrl` unknown, since the control reset reaches the core only through a
  `clk_ctrl` register. Real flops start at 0 or 1, so the silicon is not
  affected.
- **Own checks.** On the partition's signoff run outputs: scan shift (24
  chains, PASS), SLVT share (9.6%, PASS), withdrawn shape (PASS, GDS
  included). Flat timing ran only on placed databases with ideal clocks
  (FAIL, see above); the top's scan shift, flat timing on extracted data and
  insertion and skew over both levels need the top's `signoff run` outputs,
  which do not exist.
- The ready inputs (`out_ready`, `relay_out_ready`, `fh{c}_ready`, AXI ready
  and valid inputs) reach their flops through the load enable of a register
  slice or the join's output register, since a full-rate valid/ready stream
  needs it. Every other port goes straight to or from a flop.

## RTL freeze

The RTL of both levels is frozen at e79d0eb. The partition RTL is unchanged
since c20128f. The top's last changes fitted its own flops to the 16 scan
chains (8,753 to 6,133), took the join's flops off the clock gates after an
independent review (design review R12 and R13), and moved the status copy to
the core clock after a bench run found a race in simulation. Later changes
to the RTL need a reason from a report, a review or a failing test, named in
the commit. The top's placed timing (see Open items) will need one.

## Layout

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
doc             specification, interface and design review
runs            run table, run records, layout pictures
```

## Building

The tools needed are Yosys (with read_slang), OpenROAD, Verilator, Icarus,
KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the machine's `signoff` command, which is
the project's sign-off. `build/` holds every result and may be a link to a
cache folder. Stages are redone when the content of their inputs changes.

```
make kit                  # run-time copy of the ASAP7 platform without the 256x128 shape
make partition-route      # partition: synthesis, floorplan, grid, scan, placement, tree, repair, routing
make partition-final      # ECO on extracted parasitics, final database and GDS
make top-abstract ABSTRACT_SOURCE=13_final   # partition views from the routed database, one corner a session
make top-timing           # the top to its tree and hold repair
make signoff              # both levels to GDS and views, sign-off and the own scripts
make check-all            # own scripts on the signoff run folders of both levels
make test                 # the continuous-integration checks (.ci/run calls this)
```

`make test` runs the model's self-test, the vector freshness check, the
withdrawn-shape check and its own bad-input test, the four-state simulation,
`signoff run --only lock,design,bench`, `--only mutants` and `--only coverage`
on both levels, the partition flow to detailed placement with its floorplan
and scan target check, and `signoff run --early` on the placed partition and
on the synthesized top, in four lanes side by side. It ends with a
`N passed, N failed` line. Its last run, on commit 42a6b6e, passed in 1,458 s.
