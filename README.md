# Chinaberry-BSC beamspace combiner

The uplink hybrid beamspace combiner of a millimetre-wave radio unit, built on
ASAP7 at 1.06 GHz (943 ps). Eight copies of one hardened partition
(`beam_partition`: 16-point spatial DFT, per-PRB beam selection, 16-to-L
crossbar, ping-pong beam buffer on eight 256x64 SRAMs, block-floating-point
compressor) sit in two columns of four under the top level
(`beamspace_combiner`: AXI4-Lite control, symbol timing, input pipeline and
four 256-bit fronthaul streams). The beam lane count is L = 6.

![placed top level](runs/beamspace_combiner_small.png)

The design is **not signed off**. Both levels are synthesized and placed at
943 ps from the committed files. Clock trees, routing, GDS and a full
`signoff run` have not been run yet, so no sign-off figure exists. The figures
below come from commit c20128f unless a row names another run, and every
slack rests on ideal clocks and the typical-only SRAM model, so it is an
estimate.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| subcarrier rate per partition | at least 530 M/s | 530.2 M/s | `signoff --only bench`, partition and top workload |
| section latency at the partition ports | at most 36 cycles | 21 cycles | `signoff --only bench`, partition workload |
| withdrawn 256x128 shape | none at any level | none in RTL, netlists or databases | `flow/check_withdrawn.py` |
| partition cells | about 26,000 (lock plans 52,000) | 43,553 at synthesis, 49,420 placed | partition flow; open, see below |
| top cells of its own | about 14,000 | 14,944 at synthesis, 22,337 placed | top flow |
| partition placed setup slack at SS | within about 5% of 943 ps | +21.2 ps, TNS 0 | partition flow, `7_detail_place` |
| top placed setup slack at SS | met | -194.6 ps, TNS -4,253 ps | top flow, `7_detail_place`; open |
| partition utilization | 53% | 53.0% of the core that macros leave free | `flow/check_targets.py` |
| top outline | near 2:1, channels at most 12 um | 602.2 x 308.9 um (1.95:1), channels 4.3 to 11.7 um | top floorplan log |
| SLVT share | at most 25% per level | 7.7% partition, 2.2% top (placed) | flow reports |
| scan chains | at most 400 flops, 24 per partition, 16 top | 299 per partition chain, 306 per top chain (planned, not stitched) | `flow/check_targets.py`, top flow |
| design review findings R1 to R9 | covered | R1 to R5, R8, R9 by bench runs; R6, R7 timing open | doc/design_review.rst |
| mutants and coverage | the sign-off bars | both levels pass both (survivors listed below) | `signoff --only mutants,coverage`, CI run of c20128f |
| insertion delay, skew, IR drop, hold, routing, DRC, LVS | see the specification | not run | open |

## Open items

- Clock tree synthesis, scan stitching, routing, GDS, views and the full
  sign-off run of both levels have not been done.
- The top misses setup by 194.6 ps after placement. The core reset leaves one
  boundary register for the whole die, and the status reads reach the control
  clock's read-data register in one core cycle. Both need RTL changes.
- The partition is 43,553 cells against the specification's estimate of
  26,000, even at the smallest beam lane count. The locked limit plans
  52,000 per partition and 28,000 for the top, twice the specification's
  estimates.
- Mutants pass their bars at both levels, but these survivors still need
  better tests (CI run of c20128f): in the partition, `beam_buffer`'s
  `next_half` inverted (probably equivalent, since the halves are
  symmetric), the drop marker flag never set on a half (line 193) and
  `beam_select`'s `offset_q` load stuck on; at the top, a compressor rounding
  mask bit, `sample_pass`'s reset of `east_valid_q`, the reset value of
  `beam_buffer`'s `marker_pending` and a `beam_select` entry bit.
- A run of drops before the first kept section after a reset sends no drop
  marker, so the join can still wait in that case. The benches do not reach
  it.
- The ready inputs (`out_ready`, `relay_out_ready`, `fh{c}_ready`, AXI ready
  and valid inputs) reach their flops through the load enable of a register
  slice, since a full-rate valid/ready stream needs it. Every other port goes
  straight to or from a flop.
- The four-state simulation of the top needs `rst_n` high for two cycles
  before it is asserted, because the divider's re-phase acts on the
  assertion edge; with `rst_n` low from time zero the control clock stays
  unknown in Icarus.
- Known weaknesses of the RTL and benches are listed in doc/design_review.rst
  and in the run records.

## Layout

```
rtl/partition   partition units          rtl/top    top-level units
rtl/lib         SRAM, clock gate and clock mux wrappers
sim             simulation models of the macros and kit cells (never synthesized)
model           bit-exact Python model and vector generators
tb              self-checking benches of both levels
tests/cases     vectors written by the generators in model/
flow            Yosys and OpenROAD stages, settings and constraints (flow/sdc)
signoff         sign-off configurations, locked limits and pending items
doc             specification, interface and design review
runs            run table, run records, layout pictures
```

## Building

The tools needed are Yosys (with read_slang), OpenROAD, Verilator, Icarus,
Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the machine's `signoff` command, which is
the project's sign-off. `build/` holds every result and may be a link to a
cache folder.

```
make kit                  # run-time copy of the ASAP7 platform without the 256x128 shape
make partition-place      # partition: synthesis to detailed placement
make top-place            # partition abstract, then the top to detailed placement
make partition-image top-image
make test                 # the continuous-integration checks (.ci/run calls this)
```

`make test` runs the model's self-test, the vector freshness check, the
withdrawn-shape check and its own bad-input test, `signoff run --only
lock,design,bench` and `--only mutants` on both levels, the partition flow to
detailed placement with its floorplan and scan target check, and `signoff run
--early` on the placed partition and on the synthesized top. It ends with a
`N passed, N failed` line.
