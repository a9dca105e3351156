# Chinaberry-BSC beamspace combiner

The uplink hybrid beamspace combiner of a millimetre-wave radio unit, built on
ASAP7 at 1.06 GHz (943 ps). Eight copies of one hardened partition
(`beam_partition`: 16-point spatial DFT, per-PRB beam selection, 16-to-L
crossbar, ping-pong beam buffer on eight 256x64 SRAMs, block-floating-point
compressor) sit in two columns of four under the top level
(`beamspace_combiner`: AXI4-Lite control, symbol timing, input pipeline and
four 256-bit fronthaul streams). The beam lane count is L = 6.

<img src="runs/beamspace_combiner_rebuild_eco_routed.png" width="480" alt="final stage of the top, build of d55efd5 with the ECO chain of 9a01e22">

The top's final stage on its current RTL (build of d55efd5, ECO chain of
9a01e22; M2 to M7), with the eight partitions in two columns of four, the
top's own logic in the channels between them, and its north-south wires on
M7 over the partitions.

The partition is **signed off** on its current RTL: `signoff run --record`
on b0017fb gives SIGNOFF PASS (setup +12.5 ps at SS, hold +3.0 ps at FF,
runs/2026-12-27-partition-eco-second.rst), and so does the same run on a
rebuild from an empty build folder on 684fde0, with every recorded figure
equal (runs/2027-01-01-rebuild-signoff.rst).

The top is **not signed off**. Its current RTL (ee55040) numbers each
carrier's symbols at the top, so both polarizations' halves of a symbol
carry one number, and the join discards a head that has waited alone
(design reviews R14 to R16, doc/design_review.rst); the bench runs
`repeat_number`, `stray_first`, `reset_between` and `reset_skew_long` hold
the join to the specification on those inputs. The flow in the tree runs the
stages of the build of d55efd5 with the ECO chain of 9a01e22 on that RTL and
on the signed-off partition's views, its final stage `14_final` taking
`13_eco_finish`. That build's layout (runs/2026-12-29-top-rebuild-eco.rst)
is routed with no violation and no net without wires, and has its final
stage and GDS. Of sign-off's checks only routing, parasitics (both clean),
slack and electrical have run on that layout: setup -15.9 ps at SS, hold -5.4 ps at FF, output
hold on `axi_rdata` -21.2 ps at FF in the shift mode, and 11 pins over the
slew limit. No whole sign-off run has been made on it, so drc, lvs, equiv,
rtl, gatesim, clocks, power and ir have not been judged on this RTL's
layout, and the section latency has not been simulated on its final
netlist. The last top layout with a whole sign-off run is the fifth pass of
1b0ad24, whose top RTL predates 6ff6e1d and so still joins halves of two
symbols and loses sections on the inputs of those four runs. A rebuild on
40eaa8b repeated the d55efd5 build's figures up to the route hold stage and
the detailed route's first round, and was stopped before its detailed route
ended (runs/2027-01-01-rebuild-signoff.rst). Figures that
rest on the typical-only SRAM model, on the partition's views or on wires
estimated before extraction are estimates.

The bench has a run for each design review case that the RTL meets, among
them `alias_reset`, which holds every beam at zero after power-up and
after core resets that meet the alias word register's load; a copy of
`table_port` whose reset leaves that register out fails it (a Verilator
build of the bench outside the tree).

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| subcarrier rate per partition | at least 530 M/s | 530.2 M/s at both levels | bench workload: partition in `signoff run --record` on b0017fb (partition RTL of 6ff6e1d), top on 95b97cd |
| section latency | at most 36 cycles | 21 at the partition's ports, on RTL and on the signed-off netlists; 26 from `rx` to `fh` at the top on RTL, where the bench fails any section over 36 cycles in every run; the top's final netlist of the build of d55efd5 has not been simulated | partition `signoff run --record` on b0017fb; top bench on 95b97cd |
| withdrawn 256x128 shape | none at any level | none in the sources and in the placed partition's netlist and database; none in the GDS of both levels of the previous pass | CI on fcaff2c; `make check-withdrawn`, 280fee6 |
| partition setup at SS | met | +12.5 ps | `signoff run --record` on b0017fb |
| partition hold at FF | met | +3.0 ps in both modes | `signoff run --record` on b0017fb |
| top setup at SS | met | build of d55efd5 with the ECO chain of 9a01e22, routed clean: -15.9 ps (37 endpoints, `counts_snapshot_q` into `axi_rdata`); build of b604840: -6.2 ps with 806 nets unrouted; fifth pass, older RTL and views: -353.7 ps | `signoff run --only slack,electrical` on the final stage of that build, runs/2026-12-29-top-rebuild-eco.rst; runs/2026-12-28-top-route-eco.rst; `signoff run --record`, 1b0ad24 |
| top hold at FF | met | build of d55efd5 with the ECO chain of 9a01e22: -5.4 ps in both modes (3 endpoints) and output hold on `axi_rdata` -21.2 ps at FF and -4.6 ps at TT in the shift mode; 11 pins over the slew limit; build of b604840: -12.7 ps; fifth pass -40.5 ps | the same runs |
| core insertion delay | at most 595 ps (plan: 240 ps inside the partition, skew 40 ps) | top's core sinks up to 580.4 ps at the clock balance stage, the partition's SS view at 250.2 ps (estimates, run 3); inside the signed-off partition 267.3 ps at SS, 208.8 ps at TT, 177.5 ps at FF, skew 70.1 ps, routed and extracted; fifth pass 657.9 ps mean | run 3, b4587bf; `signoff run --record` on b0017fb; 1b0ad24 |
| control insertion delay | at most 420 ps | up to 424.0 ps at the clock balance stage (estimate, run 3); fifth pass 553.9 ps mean | run 3, b4587bf; 1b0ad24 |
| port registers | within 47.2 ps of their mean | partition 15.1 ps; top 73.0 ps at FF (fifth pass), not measured on these views | `signoff run --record` on b0017fb; 1b0ad24 |
| core skew, both levels flat | within 100 ps | 788.5 ps at SS and 610.6 ps at FF over all registers (fifth pass) | `make check-flat`, cdbf9c0 |
| static IR drop | 1.0% partition, 2.0% top, 3% both levels | partition 0.554% at 90.32 mW (estimate); top 1.657% VDD and 2.451% VSS at 756.6 mW on the fifth pass (estimate); both levels 2.365% VDD and 3.161% VSS (second-pass partition) | `signoff run --record` on b0017fb; `signoff run --only power,ir` on the fifth pass, configuration of 5dcd1e0; `make check-ir`, 2464851 |
| partition outline | 53% utilization, at most 20,100 um2 | 53.0% at the floorplan, 288.1 x 69.1 um (19,917 um2) | `flow/check_targets.py` and `signoff run`, 66c4cdd |
| top outline | near 2:1, channels at most 12 um, at most 206,000 um2 | 611.3 x 329.4 um (201,356 um2, 1.86:1), widest channel 11.88 um | `flow/checks/outline.py` and `signoff run --record`, 1b0ad24 |
| SLVT share | at most 25% per level | partition 9.9% (the flow's count after the check stage's swap), top 11.6% (fifth pass) | `12_eco_check` report on 325aea4; `make check-slvt`, 1b0ad24 |
| scan chains | at most 400 flops, inside their level | 24 chains of 299 or 300 per partition; the top's 16 stitched as 15 of 398 and one of 399 on the RTL of 9af356e (its final RTL holds 12 flops more, 398 or 399 a chain); the shift simulation ran through the final netlists of the previous pass only | run 3, b4587bf; `flow/checks/scan_shift.py`, partition 7ed2598, top 1b0ad24 |
| routing | partition to M6, top to M7, clean | partition clean; top clean on the build of d55efd5 with the ECO chain of 9a01e22: sign-off's routing check finds 0 rule violations, 0 shorts and 0 of 47,769 signal nets open, and its parasitics check no net without parasitics (`signoff run --only routing,parasitics`; the run fails only on the pending rows that these checks had, which are removed) | `signoff run --record` on b0017fb; runs/2026-12-29-top-rebuild-eco.rst, build of d55efd5 with the ECO chain of 9a01e22 |
| DRC and LVS | clean | both pass on the partition; the top's fifth pass passed both; not run on the current top layout | `signoff run --record` on b0017fb; `signoff run`, 1b0ad24 |
| design review findings R1 to R17 | covered | R1 to R5 and R8 to R11 by bench runs, R14 to R16 by bench runs that failed before their fix, R17 by `reset_release` (a change of the input rules, not of the RTL), R6, R7, R12 and R13 (timing) open | benches on 95b97cd and 9fe0cdb; R17: the twelve runs of `signoff run --only design,bench` and the nine extra runs on the bench that it built, bdc6b0e (RTL unchanged since ee55040) |
| coverage | 90% of lines and branches | partition 99.75% and 99.70%; top 99.50% and 99.21% with every extra run, `marker_late_copy` included | partition `signoff run --record` on b0017fb; top `signoff run --only coverage` in CI on cf6e0fb |
| mutants | the sign-off bars | partition 29 of 30 and 19 of 20; top 26 of 30 and 20 of 20 with every extra run, `marker_late_copy` included | partition `signoff run --record` on b0017fb; top `signoff run --only mutants` in CI on cf6e0fb |
| four-state simulation | no control output unknown after reset | 0 unknown values in 1,500 cycles | `tests/four_state.py` on 34c302b |

Cells are information, not targets. Nothing is padded or cut to meet an
estimate.

| level | estimate | planned | measured | what sets it | run and commit |
|---|---|---|---|---|---|
| partition | 26,000 | 44,500 | 44,352 at synthesis (sign-off's count), 48,061 after tree, timing and route repair | the full-rate DFT, the compressor and the buffer's write side (about 15,700, 8,700 and 7,200 cells), and one inverter per QN flop | fourth pass, runs/2026-12-27-partition-fourth-pass.rst |
| top, its own | 14,000 | 23,000 | 23,327 at synthesis on the RTL of 9af356e (6,369 flops); 23,834 on the RTL of 758f9e8; 40,426 after tree, timing and hold repair on the fifth pass | the flops and their inverters, about half | run 3 of runs/2026-12-27-top-numbering.rst; 61e9a62; 46e9693 |

## Open items

The sign-off misses stand in signoff/pending with their figures.

- The partition's tree misses the plan's figures (267.3 ps insertion and
  70.1 ps skew at SS against 240 and 40 ps); sign-off's limits at the
  partition pass.
- Top sign-off: no whole sign-off run on a layout of the current top RTL
  (see above; the misses of its slack and electrical checks and the checks
  not run stand in signoff/pending).
- Clocks at the top: the control clock reaches 424.0 ps at the clock
  balance stage against 420 ps; the port register window and the flat skew
  have not been measured on these views.
- Design review R15: the third review's second case has a bench run
  (`marker_late_copy`), which passes on the RTL and fails on the join before
  the change (a Verilator build of the bench), and sign-off's coverage and
  mutant checks in CI on cf6e0fb ran it. Whether a section that a framing error abandons counts as the last kept
  one, which decides the half of the next section, is left open in the
  specification (Beam buffer).
- The partition's first ECO round (flow/eco.tcl) holds inline the steps
  that flow/eco_route.tcl gives the second round, and the top's ECO
  (flow/top/eco_common.tcl) has its own copies of the net-pin and cell
  snapshot procedures; one shared file would build the signed-off
  partition's ECO rounds again, which has not been done.
- Mutants that survive at the top (`signoff run --only coverage,mutants` on
  ad61a45): the compressor's
  rounding mask bit, `sample_pass`'s reset of `east_valid_q` and `beam_select`'s
  `entry_q` bit 11, unreachable for the reasons that the specification's
  test plans give; and the reset value of `beam_buffer`'s `marker_pending`
  stuck at 0, not yet analysed.
- Top IR drop: 2.451% on VSS against 2.0% on the fifth pass, and 3.161% over
  both levels against 3% (`make check-ir`).
- Flat timing across both levels (`make check-flat`) fails on the fifth
  pass. The 1,160 relay skid registers of the west copies, whose relay the
  top ties off, are stopped in the functional mode and listed by name.
- `clock_gate`, the kit's ICGx1 behind a wrapper, is instantiated by no
  module: synthesis inserts the ICGx1 cells itself, so the clock gates do
  not stand behind the wrapper.
- Mutants that survive at the partition: the drop marker flag cleared in
  the cycle that sets it and `beam_select` loading `offset_q` in every
  cycle, both unreachable for the reasons that the specification's test
  plan gives.
- Bench weaknesses: the crossbar's saturation at -32768 is unreachable from
  samples. `partition:full_half` places the stalls that hold a drop marker
  for this RTL's output pipeline at L = 6. The top bench's data symbols
  alternate between two, so a wrong pairing two symbols apart with the same
  data and configuration would not show by data. The latency check times
  only sections that no drop or discard touched (136 in the workload run).
  The one-cycle wait of a table access behind a PRB's second read is reached
  at two of the 48 placements of `partition:bank_switch`, and its length is
  not checked, only the answer within eight cycles.
- Every slack inside the partition and every power and drop figure rest on
  the typical-only SRAM model.
- Time: on this machine a rebuild of both levels from an empty build folder
  does not leave room for a whole top sign-off run in one working session
  (partition to its views 3 h 22 min at four threads, the top to its
  detailed route's start 1 h, and its detailed route still in its second
  round after 1 h 18 min, runs/2027-01-01-rebuild-signoff.rst; the ECO
  chain took about 1 h 10 min and the last whole top sign-off run about
  1 h 45 min on earlier builds). No committed partition views or staged
  databases shorten it.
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
make partition-final      # ECO on the routed wires in two rounds, threshold-voltage swap on the final wires, final database and GDS
make top-abstract ABSTRACT_SOURCE=13_final   # partition views from the routed database, one corner a session
make top-timing           # the top to its tree and hold repair
make top-route            # global route, route hold repair, detailed route
make top-eco              # ECO round on the routed top: clock, hold, setup and slew, incremental route
make top-final top-gds    # fill, final database, DEF, netlist and GDS from the ECO round's result
make handoff              # hand-off views of each level (GDS, LEF, Liberty, netlist, SPEF, SDC) into build/handoff/
make signoff              # both levels to GDS and views, sign-off and the own scripts
make check-all            # own scripts on the signoff run folders of both levels
make test                 # the continuous-integration checks (.ci/run calls this)
```

The ECO stages of both levels (`flow/eco.tcl`, `flow/eco_second.tcl` and
`flow/eco_check.tcl` for the partition; `flow/top/eco_clock.tcl`,
`eco_guard.tcl`, `eco_hold_ff.tcl`, `eco_hold_tt.tcl`, `eco_hold_shift.tcl`,
`eco_route.tcl` and `eco_finish.tcl` for the top) are stages of their chains
and run in every build; the top's final stage takes `13_eco_finish`. A
second top round (`flow/top/eco_last_setup.tcl`, `eco_last_hold_ff.tcl`,
`eco_last_hold_shift.tcl`, `eco_last_route.tcl` and `eco_last_finish.tcl`,
`make top-eco-last`) stands outside the final stage's chain and has never
run. `flow/top/retired/block_pin_stacks.tcl` holds the blockages
over single pin stacks that the top's ECO route used before the M7 blockage
along the partition edges; it is outside the build and CI, and runs in the
flow of d55efd5.

`make test` runs the model's self-test, the vector freshness check, the
withdrawn-shape check and its own bad-input test, the four-state simulation,
`signoff run --only lock,design,bench`, `--only mutants` and `--only coverage`
on both levels, the partition flow to detailed placement with its floorplan
and scan target check, and `signoff run --early` on the placed partition and
on the synthesized top, in seven lanes side by side. The flow starts at once
and the steps that read the placed partition follow it in two lanes, while the
combiner's bench, coverage and mutants each build their model in a separate
lane. It ends with a `N passed, N failed` line. Its last run, on commit cf6e0fb from
a fresh clone with an empty build folder and an empty HOME, passed 17 of 17 in
2,468 s while held to three cores beside a detailed route (on fcaff2c, with the
machine to itself, it took 1,125 s); the combiner's mutants (26 of 30 and
20 of 20, `marker_late_copy` among the extra runs) took 2,102 s and its
coverage (99.50% of lines, 99.21% of branches) 1,626 s.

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
