First synthesis and the beam lane count
=======================================

We synthesized the complete partition RTL once for each beam lane count L
from 6 to 10, with the flow's synthesis script (``flow/synth.tcl``: Yosys
with read_slang, clock gates into ICGx1, flops on DFFHQN, ABC's speed script
against 943 ps at SS, LVT, RVT and SLVT). Only the package constant changed
between the runs. The cell counts are Yosys's ``stat`` of the mapped netlist,
before scan, placement and repair.

===== ======== ====== ============================
L     cells    flops  area (um2, with 11 macros)
===== ======== ====== ============================
6     43,151   7,126  12,817
7     44,288   7,200  12,936
8     45,104   7,260  13,038
9     47,232   7,605  13,288
10    47,762   7,676  13,338
===== ======== ====== ============================

Every count lies far above the specification's estimate of 26,000 cells per
partition, so the rule of coming nearest 26,000 picks the smallest count, and
we set L = 6. The lane count moves the partition by about 1,200 cells a lane.
Most of the rest is fixed by the data path at full rate: the DFT alone is
about 15,700 cells and 2,000 flops, the compressor about 8,700 and the beam
buffer's write side about 7,200. On ASAP7 every DFFHQN flop also needs an
inverter for its QN output, which adds about 7,000 cells, and ABC's speed
script adds about 10% over the area script.

The locked sign-off limit plans 52,000 cells per partition (twice the
specification's estimate), so the size check passes at any L, but the
specification's figure of 26,000 is not met and stays open.

What was not run: a synthesis with ABC's area script at each L, and any
restructuring of the DFT to cut cells.
