Partition, second pass to routing
=================================

The first routed partition failed sign-off on four counts besides slack: the
comparison with the RTL, port register skew, clock slew and the scan outputs'
port buffers. This pass changed synthesis, the tree's finishing steps and the
port budgets' minimum, and took the partition to routing again. Timing is the
flow's own OpenSTA view (SS and FF, 5% OCV, 10% on the typical-only SRAMs)
up to the ECO, so those slacks are estimates.

Comparison with the RTL
-----------------------

``signoff --only rtl`` failed on 1,102 of 7,153 registers and 59 SRAM inputs
while ``equiv`` passed, and it failed the same way on the synthesized netlist,
so the cause was synthesis, not layout. Yosys's memory passes treated the
unpacked arrays (``group_*_q``, ``butterfly_*_q``, ``half_*``, ``bin_q``) as
memories, widened their words and moved flops into read ports, and
``opt_merge`` merged 28 equal registers, splitting vectors that the RTL resets
as a whole. Synthesis now maps the arrays to plain registers first and keeps
equal registers apart until the fine pass is done. On the synthesized netlist
``rtl`` then proved 7,128 of 7,203 registers, every macro input and output,
with 75 DFT product registers resting on 64 random runs without a difference.
It costs 870 cells (44,434) and 28 flops (7,183).

Port registers
--------------

The first pass pulled every west and east port register within 40 um of its
edge after global placement. It made things worse, so it was taken out:

============================== ========== ========== ==========
placed, ideal clocks           WNS (ps)   TNS (ps)   HPWL (um)
============================== ========== ========== ==========
old synthesis, registers pulled  -102.3    -2,425     448,238
new synthesis, registers pulled  -327.9   -33,857     604,737
new synthesis, not pulled        -118.5      -528     358,656
============================== ========== ========== ==========

The pulled registers' control nets and their fan-out to the far slice grew
longer than the input wires they saved, and the west end rose to 85% density,
where the legalizer then failed after the tree (DPL-0036).

After the tree, three steps now run before the scan reorder and timing
repair (``flow/clock_balance.py``):

- Tree buffers more than 30 um from the middle of their loads move there,
  below the macro row (16 moved). One branch buffer had been legalized into
  the channel between two banks at the north edge, 115 um from its loads, and
  its wire took 161 ps after global routing.
- Registers more than 40 um from their leaf buffer move to the nearest leaf
  of the same branch (95 moved). The tree builder had clustered a register
  96 um from its leaf, whose clock slew then read 212 ps at TT after routing.
- Port registers are brought to within 20 ps of their mean arrival: early
  groups get a buffer stage, late groups hang on a copy of their leaf buffer
  one level up. Furthest from the mean went from 44.0 to 18.6 ps in two rounds
  (estimated wires).

Minimum port delays
-------------------

With a minimum input delay of 0 the flow's hold repair put a delay cell on
all 680 west inputs, and the west end could not be legalized. Both sides of
every path between levels are flops behind port buffers, so inputs now take
30 ps of minimum outside delay and outputs hold their data for 30 ps (a
minimum output delay of -30 ps).

Global route
------------

========================== ========= ========= ========= ========= =========
stage                      setup SS  setup FF  hold SS   hold FF   overflow
========================== ========= ========= ========= ========= =========
``9_timing`` (placement)    -138.2     -44.6     10.3       6.8
``10_global_route``         -301.3    -191.2    -57.7     -88.3      438
========================== ========= ========= ========= ========= =========

The worst setup path is the relay's ready output, whose flop sits 140 um from
its pin against 700 ps of outside delay; the ECO stage moves such a register
and its port buffers to the pin. The input ports of the pass and relay stages
follow (-181 ps), and hold misses by 88 ps at FF on the beam buffer's reader
registers, whose leaf arrives 145 ps after its neighbours after global
routing. Detailed routing was started on this database, since no further pass
fitted in the session.
