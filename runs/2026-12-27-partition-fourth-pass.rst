Partition, fourth pass on the RTL of the symbol numbers
=======================================================

The partition's RTL changed in two places: ``table_port`` takes each first
beat's symbol number from ``cfg_symbol`` one cycle later instead of keeping
its own, and ``beam_select`` takes every PRB's steering words and alias
fields from one configuration (design review R15 and R16). The partition's
flow, unchanged since 30a3282 (which rebuilt the signed-off database of
7ed2598 byte for byte), ran once from synthesis on the RTL of 6ff6e1d with
four threads, and ``signoff run --record`` judged the result. Slacks of the flow's own rows are OpenSTA figures on the
typical-only SRAM model and are estimates; the sign-off rows are
sign-off's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - cells
   * - synthesis
     -
     -
     -
     - 44,363 (sign-off counts 44,352)
   * - global placement
     - +8.3
     - 0
     - not run
     - 43,277
   * - detailed placement
     - +0.6
     - 0
     - not run
     - 45,253
   * - clock tree, before repair
     - -184.9
     - -37,813.9
     -
     - 45,659
   * - timing repair
     - -27.1
     - -39.1
     -
     - 46,544
   * - global route, after its repair
     - -42.2
     - -194.3
     - +15.1
     - 47,935
   * - route repair
     - -22.6
     - -58.4
     - +12.6
     - 48,061
   * - detailed route, own extraction
     - -42.4
     -
     - +6.6
     - 58 min, 0 violations after the fifth round
   * - ECO, before its route (estimate)
     - +21.9
     -
     - +6.6
     - 15 hold cells, 15 slew buffers
   * - ECO check, own extraction after the swap
     - -19.3
     - -78.3
     - +2.2 (both modes)
     -
   * - ``signoff run --record``
     - -18.4 (8 of 15,555 endpoints)
     - -71.6
     - +2.6
     - power 90.31 mW

Sign-off gave SIGNOFF FAIL with 25 checks passed and three failed:

::

  FAIL  slack      setup/func/SS: -0.018366 ns, relay_in_data[40] to
                   u_stream_relay.middle_data[40]$_DFF_P_/D; 8 of 15555 endpoints miss
  FAIL  clocks     slew/func/TT: 77.444 ps (at most 60), tbl_rdata[30]$_SDFF_PN0_/CLK;
                   6 of 7221 pins over
  FAIL  electrical slew/func/SS: 114 pins over; worst
                   u_beam_buffer.gen_half[0].gen_bank[1].u_sram.wdata[43]$_DFF_P_/SE 0.3575 ns

What the reports show:

* Setup. The eight endpoints are relay input registers. Each path runs from
  the port through a hold cell (HB3xp67, added by the ECO's hold repair for
  the shift mode's zero input delay) that drives 10.8 fF at 190 ps of slew
  (160 ps), a BUFx3 from an earlier hold repair and the input buffer. The
  register takes its clock 35 ps before the port budget's mean arrival
  (251.7 against 286.9 ps at SS). The ECO judged these nets at +21.9 ps on
  placement estimates, and its incremental route made them -44.1 ps.
* Clocks. One leaf (``clkleaf_37``, BUFx12 with 20 sinks, among them the
  ``tbl_rdata`` registers) gives 77.4 ps of slew at TT. The ECO's clock step
  resized it in each of its four rounds and left it over 60 ps, as a size
  does not shorten its wire.
* Electrical. Two nets: a scan-enable buffer of the beam buffer's write side
  (``load_slew10818``, BUFx16f with 54 SE pins, which the ECO's own slew
  repair added) and a placement buffer with 86 loads (``place5560``), both
  at about 350 ps after the ECO's route.

One ECO trial on a copy of the same routed database (uncommitted, a scratch
build folder) doubled the slew margin of the ECO's repair (20% against 10%)
and moved new hold cells far from their one load beside it. It moved no hold
cell (none stood more than 20 um from its load when placed; the 10.8 fF came
from the incremental route). Its repair found 51 slew violations against 19
and mended them on placement estimates, but after its route the flow's own
extraction read 93 pins over the slew or capacitance limit, the same six
clock pins over 60 ps at TT, and setup -21.6 ps (TNS -102.6 ps) after the
check stage's swap, against -19.3 ps. The trial was not taken. A wider
margin does not survive the incremental route, which lays the repaired nets
out longer than the estimate, so the next work is at the causes: the relay
inputs' hold need (the register's early clock and the shift mode's zero
input delay), a clock leaf split rather than sized, and slew repair on the
global route's wires before the detailed route.

.. image:: beam_partition_fourth_routed.png
   :width: 720

The routed fourth pass (``13_final``, drawn by flow/image.tcl at 0.2 um a
pixel instead of its 0.1): the two steering banks, the alias
table and the eight beam-buffer banks along the north edge, the data path
below them.

Not run on this database: the abstract and views for the top were written
from it (``make top-abstract``) and the top was built to its global route on
them (runs/2026-12-27-top-numbering.rst); ``make check-all`` was not run.
