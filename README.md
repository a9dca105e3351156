# Chinaberry-BSC beamspace combiner

The uplink hybrid beamspace combiner of a millimetre-wave radio unit, built on
ASAP7 at 1.06 GHz (943 ps). Eight copies of one hardened partition
(`beam_partition`: 16-point spatial DFT, per-PRB beam selection, 16-to-L
crossbar, ping-pong beam buffer on eight 256x64 SRAMs, block-floating-point
compressor) sit in two columns of four under the top level
(`beamspace_combiner`: AXI4-Lite control, symbol timing, input pipeline and
four 256-bit fronthaul streams). The beam lane count is L = 6.

![routed partition](runs/beam_partition_routed.png)

The design is **not signed off**, and no level has been through one full
`signoff run`. The partition is routed clean (0 router violations), streamed
to GDS and judged by every group of sign-off checks run side by side: lock
to gatesim, equivalence, DRC, LVS, routing, grid, power and IR drop pass;
slack, port register skew, slew and the comparison with the RTL fail, and its ECO stage has not run. The
top has its power grid, scan and clock trunk stages but was not routed, and
its RTL does not yet fit its scan chains. Flow figures come from commit
818b129 on the RTL of dd7d104 unless a row names another run. Figures that
rest on the typical-only SRAM model or on wires estimated before extraction
are estimates.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| subcarrier rate per partition | at least 530 M/s | 530.2 M/s | `signoff --only bench`, partition and top workload |
| section latency at the partition ports | at most 36 cycles | 21 cycles (every section checked for exactly 21), on RTL and on the synthesized and final netlists | `signoff --only bench` and `--only gatesim` (16 of 16), partition |
| withdrawn 256x128 shape | none at any level | none in RTL, netlists, databases or the partition GDS (byte search) | `flow/check_withdrawn.py`, grep of `13_final.gds` |
| partition cells | about 26,000 (lock plans 52,000) | 43,553 at synthesis, 47,152 after tree and hold repair | partition flow, `9_timing`; open |
| top cells of its own | about 14,000 (lock plans 28,000) | 24,623 at synthesis | top synthesis of dd7d104; open |
| partition setup at SS | met | -194.8 ps routed and extracted (417 endpoints); -73.9 ps placed with the tree | `signoff --only slack`; open |
| partition hold at FF | met | -54.9 ps routed and extracted (330 endpoints); -2.2 ps placed with the tree | same; open |
| top setup at SS | met | -2,133 ps placed (-140.4 ps before the join slices) | top flow, `7_detail_place`; open |
| core insertion delay | at most 595 ps | partition mean 298.8 ps at SS, routed and extracted; top about 783 ps worst | `signoff --only clocks`; top `9_clock_balance`; open |
| control insertion delay | at most 420 ps | about 742 ps | top `9_clock_balance`; open |
| core skew, both levels | within 100 ps | partition port registers up to 82.5 ps from the mean (87 ps spread on placement estimates); 126 ps at the top | same; open |
| static IR drop | 1.0% partition, 2.0% top | partition 0.95% (6.7 mV at 92.0 mW, estimate); top 6.0% VDD, 6.2% VSS (OpenROAD, default activity, placed) | `signoff --only power,ir` on the routed partition; `flow/top/ir.tcl`; top open |
| partition utilization | 53% | 53.0% at the floorplan (the target check), 55.5% with port buffers at detailed placement, 58.8% after tree and hold repair | `flow/check_targets.py`, flow reports |
| top outline | near 2:1, channels at most 12 um | 602.2 x 308.9 um (1.95:1), widest channel 11.66 um | `flow/checks/outline.py` on the placed top |
| SLVT share | at most 25% per level | partition 10.0% (`9_timing`), top 5.6% (synthesis) | flow reports |
| scan chains | at most 400 flops, 24 per partition, 16 top | partition 24 chains of 298 and 299, stitched, shift simulation passes (placed netlist); top needs 548 a chain | `flow/scan_chains.py`, `flow/checks/scan_shift.py`; top open |
| routing | partition to M6, top to M7, clean | partition routed on M2 to M6: 0 router violations, 526,815 um, LVS passes; top not routed | `signoff --only routing,lvs`; top open |
| design review findings R1 to R11 | covered | all by bench runs; R6 and R7 (timing) open | doc/design_review.rst |
| coverage | 90% of lines and branches | partition 99.8% and 99.7%; top 99.5% and 99.1% | `signoff --only coverage` |
| mutants | the sign-off bars | partition 29 of 30 and 19 of 20; top 27 of 30 and 20 of 20 (on dd7d104) | `signoff --only mutants` |
| four-state simulation | no control output unknown after reset | 0 unknown values in 1,500 cycles | `tests/four_state.py` |

## Open items

- **Partition timing and sign-off.** Routed and extracted, the partition
  misses setup by 194.8 ps at SS (input ports into the relay and pass stages)
  and hold by 54.9 ps at FF, port registers sit up to 82.5 ps from the mean
  clock arrival against 47 ps, 260 pins break the slew limit, and 24 scan
  outputs lost their port buffers when the chains were reordered. The ECO
  stage (`make partition-eco`) is written but has not run. Sign-off's
  comparison with the RTL reports 1,081 registers differing while equivalence
  with the synthesized netlist and gate simulation pass; this is not yet
  diagnosed. DRC passes.
  `signoff/pending` lists every item.
- **Partition clock.** Register insertion spreads over 87 ps inside the
  partition and the input port registers arrive up to 50 ps after the mean,
  which puts the flat skew budget and sign-off's port register window at risk.
- **Top RTL is not frozen.** The last changes (table links per partition,
  join input slices) fixed paths between levels that flat timing showed, but
  raised the top's own flops to 8,753, which need 548 per chain on the 16 top
  chains against 400. The top needs fewer flops or the specification more
  chains.
- **Top clock and power.** The designed trunk reaches the north-east
  partition in about 390 ps, and the partition adds about 300 ps, so the
  595 ps insertion target cannot be met with this trunk and this tree. The
  control clock reaches 742 ps. The top's drop is 6% against 2%.
- **Top timing.** -2,133 ps placed on the current RTL (join input slice to
  `fh2_user`); the top has not been placed again since its last fixes.
- **Sizes.** The partition is 43,553 cells at synthesis against the
  specification's estimate of 26,000, and the top 24,623 against 14,000. The
  locked limits plan 52,000 and 28,000, twice the specification's estimates.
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
  unreachable from samples.
- **Four-state start-up.** The top's four-state simulation resolves the
  control clock only because Icarus takes the else branch of an `if` whose
  condition is unknown; a gate-level four-state simulation would show
  `clk_ctrl` unknown, since the control reset reaches the core only through a
  `clk_ctrl` register. Real flops start at 0 or 1, so the silicon is not
  affected.
- **Own checks.** Flat timing, insertion and skew over both levels, and the
  scan simulation through the top's 208 chains ran only on placed databases
  with estimated wires; they need the `signoff run` outputs of both levels.
  Flat shift-mode timing leaves 145 registers a partition copy untimed: the
  unused relay slice sits behind a clock gate whose enable is tied low, and
  OpenSTA holds that gated clock at 0 although the test enable opens it.
- The ready inputs (`out_ready`, `relay_out_ready`, `fh{c}_ready`, AXI ready
  and valid inputs) reach their flops through the load enable of a register
  slice, since a full-rate valid/ready stream needs it. Every other port goes
  straight to or from a flop.

## RTL freeze

The partition RTL is frozen at dd7d104 (unchanged since c20128f). Later
changes to it need a reason from a report, a review or a failing test, named
in the commit. The top RTL is not frozen: its flop count does not fit the
specification's scan chains.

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
make top-place top-cts    # the top to its clock trunk
make check-all            # own scripts on the signoff run folders of both levels
make test                 # the continuous-integration checks (.ci/run calls this)
```

`make test` runs the model's self-test, the vector freshness check, the
withdrawn-shape check and its own bad-input test, the four-state simulation,
`signoff run --only lock,design,bench`, `--only mutants` and `--only coverage`
on both levels, the partition flow to detailed placement with its floorplan
and scan target check, and `signoff run --early` on the placed partition and
on the synthesized top. It ends with a `N passed, N failed` line.
