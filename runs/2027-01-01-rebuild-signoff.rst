Both levels rebuilt on 40eaa8b, the partition signed off again, and the top towards its final stage
=====================================================================================================

The build folder was empty, so both levels were built again from the
sources at ``make THREADS=4``: ``partition-final``, ``top-abstract``, then
the top's chain towards its final stage, whose source 40eaa8b sets back to
``13_eco_finish`` (the second ECO round of cf89d57 stays outside the chain,
``make top-eco-last``, and did not run). The partition's sources and flow
are those of b0017fb; the top's RTL is that of ee55040 and its flow that of
the build of d55efd5 with the ECO chain of 9a01e22. Every top slack here
rests on the partition's views and on the typical-only SRAM model, and
before extraction on estimated wires, so each is an estimate.

Partition
---------

Stage times on this machine (four threads; detailed route and ECO routes
pinned at ten):

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - ``10_global_route``
     - 1,566 s
   * - ``11_detail_route``
     - 3,269 s (1,770 s in the build of d55efd5)
   * - ``12_eco``
     - 2,189 s (1,077 s there)
   * - ``12_eco_check``, ``13_final``
     - 275 s, 31 s
   * - views, one corner a session
     - about 6 min for LEF and three corners

The routed partition's stage report gives what the signed-off one gave:
``13_final`` 87,027 cells, 9.9% SLVT, 9,886.5 um2 of cells.

``signoff run signoff/beam_partition.toml -j 6 --record`` on this build
(commit 684fde0, partition sources unchanged since b0017fb), 1,252 s::

  signoff 1.6d: beam_partition (block, asap7)
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  figures: bench_subcarrier_rate_msps=530.2 bench_section_latency_cycles=21
    synth_cells=44352 cell_area_um2=6804.4 power_mw=90.323
    setup_slack_ns=0.012529 hold_slack_ns=0.00304
  SIGNOFF PASS beam_partition: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures in runs/signoff.csv are those of the run on b0017fb to the
last digit, so the file did not change. Sign-off's drc and lvs at the top
look for a run like this one, on the same partition GDS, under
build/signoff.

Top
---

The top repeated the build of d55efd5 to the digit as far as it went:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figure
   * - ``1_synth``
     -
     - 24,264 own cells
   * - ``3_power``
     - 657 s
     -
   * - ``5_global_place``
     - 498 s
     -
   * - ``10_timing``, ``11_hold``, ``11_scan_hold``
     - 201 s, 127 s, 109 s
     -
   * - ``12_global_route``
     - 567 s
     - -0.4 ps at SS after its repair, overflow 0, 114 gcells in the
       report (as in the build of d55efd5)
   * - ``12_route_hold``
     - 639 s
     - setup at FF +142.8 ps, 40,305 cells, 5,811.4 um2 of the top's own
       cells (as there)
   * - ``13_detail_route``
     - stopped by process id after 1 h 18 min (twelve threads)
     - 11,827 violations after the first round, as in the build of d55efd5;
       stopped in the second round, so no database was written

The detailed route's log (``13_detail_route``, twelve threads), its last
lines before it was stopped::

      Completing 100% with 8408 violations.
      elapsed time = 00:51:48, memory = 19698.70 (MB).
  [INFO DRT-0199]   Number of violations = 11827.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 30% with 8032 violations.
      elapsed time = 00:17:01, memory = 21477.94 (MB).

Not run
-------

Routing on this machine took longer than in the build of d55efd5 (the
partition's detailed route 3,269 s against 1,770 s, its first ECO round
2,189 s against 1,077 s), and the top's detailed route was still in its
second round 1 h 18 min in (the whole stage took 4,137 s there). It was
stopped by process id before the session's end, and the top's ECO chain, its final stage and GDS,
and a whole sign-off run on them did not fit into this session.
Nothing of sign-off has run on a top layout of this build. The second ECO
round (``make top-eco-last``) did not run.
