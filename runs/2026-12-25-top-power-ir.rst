Top power and IR at the partitions' own power, flat timing
==========================================================

The locked limits of 5dcd1e0 no longer give SRAM powers at the top, so
sign-off counts each partition at the power of its own run. Until then
power and ir stopped before any analysis. We ran both on the fifth pass,
added the IR drop of the two levels with a new script of our own, and ran
the flat timing again with the stopped relay registers listed. Nothing of
the design or the flow changed. Power and drop rest on the partition's
run, whose SRAM power comes from the typical-only model, so they are
estimates.

Power and IR
------------

``signoff run signoff/beamspace_combiner.toml --only power,ir -j 2`` on the
fifth pass (6_final.odb of 280fee6), configuration of 5dcd1e0 unchanged,
with the partition's run (second pass) beside it under build/signoff:

::

   PASS  power        3 of 3 items passed, 776 s
           pass total: 756.6 mW on the run test=workload, mode func, corner TT
           note: each beam_partition counts with the 91.44 mW of its own run
   OPEN  ir           1 of 2 items passed, 1708 s
           pass drop/VDD: 1.6573 % (at most 2), 11.6 mV at clock_feed_north_5_0 (6.426, 110.43)
           fail drop/VSS: 2.451 % (at most 2), 17.2 mV at _24760_ (10.827, 217.08)

Of the 756.6 mW, 731.5 mW are the eight partitions and 25.1 mW the top's
own cells. The worst VSS drop lies in the west channel, where the fifth
pass keeps only every fourth M2-to-M7 stack of the rails. OpenROAD's own
analysis had read 2.27% and 2.51% there (``flow/top/ir.tcl`` at
``11_scan_hold``, 87.3 mW a partition). The flow of b18a67a adds an end guard
on each rail and reads 1.32% and 1.79% in that analysis, but it is not
routed yet. The power row is gone from signoff/pending, and the ir row now
gives the VSS figure.

Both levels
-----------

``make check-ir`` (``flow/checks/ir_sum.py``, 2464851) adds the drop of
each rail from both levels' report.json:

======= =============== ============ ======== =======
rail    partition       top          total    limit
======= =============== ============ ======== =======
VDD     0.707%          1.657%       2.365%   3%
VSS     0.710%          2.451%       3.161%   3%
======= =============== ============ ======== =======

VSS fails by 0.161%. A top that meets its own 2.0% on VSS would bring the
total to at most 2.71%.

Flat timing
-----------

``make check-flat`` (cdbf9c0) on the sign-off outputs of both levels. The
1,160 held clock pins are the skid registers of both relay slices in the
four west copies, whose relay the top ties off. They are now listed in
flow/checks/stopped_registers.tsv for the functional mode. In shift they
had also shown as held, because OpenSTA's constant propagation reads only
a clock gate's ENA, while SE (scan_en) opens the gate. The script now sets
ENA to 1 on the 8 gates concerned, and their shift paths are timed.

======= ====== ========== ============ ===================== ============
mode    corner setup WNS  hold WNS     between levels        held pins
                                       (setup / hold)
======= ====== ========== ============ ===================== ============
func    SS     -335.4     -51.6        -184.8 / -43.1        1,160 listed
func    FF     -182.3     -84.9        66.0 / -62.1          1,160 listed
shift   SS     3,147.1    -51.6        3,402.8 / -43.1       0
shift   FF     3,300.0    -84.9        3,595.3 / -62.1       0
======= ====== ========== ============ ===================== ============

Hold TNS in shift at FF went from -153,190.5 to -156,711.2 ps, the newly
timed skid registers. The insertion delay and skew figures are as before
(clk_core 832.3 ps and 788.5 ps over all registers at SS, clk_ctrl
667.0 ps). The verdict is FAIL with 12 failures, none of them from a held
register. ``make check-selftest`` gives 32 of 32 verdicts right, among them
an injected sixth flop behind a tied gate that is not listed, which fails.
