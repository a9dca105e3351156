Top placement at 943 ps
=======================

The top was synthesized around a black-box partition and placed from the
partition's abstract (LEF and one Liberty model a corner, each written in a
session of its own, without the clock port's driving cell). The die is
602.2 x 308.9 um (1.95:1) with eight partitions of 285.6 x 69.1 um in two
columns. The channels are 10.8 um west, 8.6 um in the middle, 11.7 um east,
8.6 um south, 4.3 um between rows and 10.8 um north.

After detailed placement the top misses setup by 194.6 ps (TNS -4,253 ps) at
SS with ideal clocks. Two causes were read from the paths:

* The core reset is registered once at the boundary (``core_reset_n_q``) and
  fans out across the die, to the divider, the joins and the input pipeline
  (-150 ps into ``u_clock_control.divider_q``, about 80 endpoints).
* The status registers of the core domain reach the control clock's read-data
  register through the read mux in one core cycle (12 endpoints). The
  specification times these transfers as ordinary paths, so no multicycle
  path applies.

Both need RTL changes (a reset register for each region and a status
snapshot register on the control clock ahead of the read mux). Every
interface path has positive slack: samples in +469 ps, fronthaul out +352 ps,
fronthaul ready +233 ps, AXI +707 ps, symbol strobe +494 ps and configuration
+290 ps, taken from the first top run. Clock trees, the core trunk of finding
R6, the power grid's drop and routing were not run.
