Top, scan ports at their chains and the joins' ready fan-out
============================================================

The current top flow (b18a67a) ended its global route with two open items:
a top scan output at -318.9 ps, the stage's worst path, and ``fh2_ready``
into a join at -194.4 ps. We changed the scan stitching (6ca5ac9) and the
placement of the joins (19c819a) and ran the top from synthesis to
``12_global_route`` at 4 threads, on the partition views of the second pass.
The RTL is unchanged. The figures before come from the b18a67a run of the
same stages. Every slack here rests on placement or global route wires, the
partition's views and the typical-only SRAM model, so it is an estimate.
``12_route_hold`` and the detailed route were not run.

Scan outputs
------------

The top's 16 chains were stitched in vertical strips whose two ends lie at
the strip's south end, but the ports stood at the south-west and south-east
corners. The strips between the channels hold the control registers and the
joins' spill, so chain 199 ended at (544, 158) um at global placement while
its port stood at x = 11.5 um, and one wire segment of the path took 458 ps.
Against the specification's 472 ps that left -318.9 ps.

``flow/top/chains.py`` now places each chain's ``scan_in`` and ``scan_out``
on the south edge straight below its first and last flop, so the remaining
wire runs north-south on M7. A chain ends on its southmost flop that
``scan_keep_off_end`` allows. Our first run ended chain 196 on the clock
divider, whose clock comes straight from the corner about 500 ps early, and
hold repair put 34 buffers on its output, so the divider is listed there
now beside the reset registers.

::

   scan: chain 192, 383 flops, in at x 4.38 below (1.8, 10.2), out at x 4.86 below (3.2, 9.9) um
   scan: chain 197, 383 flops, in at x 80.17 below (80.2, 238.3), out at x 303.37 below (303.4, 238.0) um
   scan: chain 198, 384 flops, in at x 315.56 below (315.6, 238.0), out at x 430.67 below (430.7, 83.0) um

The control registers' chains still end 238 um from their pins, which costs
little on M7. The stage's own report does not list scan ports, so the figures
below come from one fresh global route of each run's final
``12_global_route`` database in a separate OpenROAD run, with no further repair.

====================== ============ ============
own scan ports, SS     b18a67a      this flow
====================== ============ ============
worst ``scan_out``     -309.2 ps    +162.8 ps
worst ``scan_in``      -147.3 ps    +56.2 ps
====================== ============ ============

The partitions' own scan inputs are unchanged and still miss there (-35.6 ps
at ``u_part_c3_p1/scan_in[0]``).

Ready fan-out of the joins
--------------------------

``fh{c}_ready`` loads about 860 registers of its join in the same cycle,
behind six enable nets of 144 to 529 loads. Global placement had left the
gates that form the enables in the row channel above the join, 65 um from
the port, synthesis and timing-driven placement had built the fan-out as
buffer chains (an AND2x4 with 18 loads, then a BUFx10 with 84 loads across
100 um, 185 ps of wire to the farthest mux), and hold repair at FF had put
three buffers on the port's path, 73 ps at SS.

``flow/top/join_enables.py`` runs in ``5_global_place``. For each join it
removes the buffers inside the ready's cone, lays the output register (274
registers with their own gates and port inverters) over the join's stretch
of the east channel in the order of its pins, brings each input slice
register's own gates to it, puts the enable gates beside the port, and gives
every enable a root buffer and a leaf buffer for every 24 loads near each
other. The tree nets are dont_touch.

::

   joins: join 2, 64 buffers removed, 274 output registers of 858 enabled and 881 of their gates laid out
   at 47% of the channel's rows, 118 enable gates beside fh2_ready, 7 enable trees with 73 leaves

The resizer's pin swap disconnects pins of a dont_touch net without
checking, which stopped ``10_timing``:

::

   [ERROR ODB-0372] Attempt to disconnect iterm _20652_/B of dont_touch net join1_enable_853_leaf_0

so setup repair now runs without pin swap and gate cloning.

Four variants reached the global route:

======================================== ========== ========== ======== ========
variant                                  WNS (ps)   TNS (ps)   overflow cells
======================================== ========== ========== ======== ========
all 858 registers packed into the channel  -451.0     -27,917    122    42,585
output register spread, port net held      -124.8     -38,032      1    43,508
output register in the rows nearest pins   -323.9\*               194
output register spread, port net open      -124.9     -61,554      2    42,805
======================================== ========== ========== ======== ========

\* before repair; that run was stopped during its repair.

Packing every register into the channel gave the ready path -46.6 ps but
overflowed 122 gcells along the partitions' east edge, and the long wires
it left to the inverters behind the registers made ``fronthaul out``
-451.0 ps. With the port's net held dont_touch as well, hold repair found
most registers inside the 15 ps hold margin at FF (the joins' clock comes
70 to 80 ps after the mean there) and put about 1,300 more buffers into the
east channel, on the registers' own gates. With that net open it puts two buffers at the port, which is the
flow we keep.

Results
-------

=============================== ================= =================
stage, corner                   b18a67a           this flow
=============================== ================= =================
``10_timing``, SS setup         -46.1 ps          -24.8 ps
``10_timing``, SS TNS           -21,555 ps        -1,171 ps
``11_scan_hold``, FF hold       +15.0 ps          +15.0 ps
``11_scan_hold``, cells         42,200            42,796
global route, before repair     -386.1 ps         -267.8 ps
global route, SS setup          -318.9 ps         -124.9 ps
global route, SS TNS            -293,774 ps       -61,554 ps
global route, SS hold           -38.6 ps          +9.9 ps
global route, overflow          0                 2 gcells, 268 in
                                                  the layer table
global route, cells             42,304            42,805
=============================== ================= =================

Worst path of each interface at the global route, after its repair:

======================== ========== ==========
interface                b18a67a    this flow
======================== ========== ==========
samples in               136.6      176.0
samples to partitions    246.0      206.8
partition to partition   73.9       73.0
streams to joins         102.4      -7.4
fronthaul out            92.6       178.1
fronthaul ready          -194.4     -124.9
AXI in                   589.6      591.2
AXI out                  471.4      436.7
symbol strobe in         191.0      172.0
configuration out        215.9      166.7
tables out               -86.8      -63.0
tables and status in     275.5      225.0
======================== ========== ==========

What is left
------------

* ``fh1_ready`` misses by 124.9 ps. The join's capture clock is 110 ps
  before the reference register that the port budget counts from, seven
  gates of enable logic take 185 ps, the two hold buffers 34 ps, and one
  leaf over slice registers that global placement spread into the row
  channel takes 132 ps.
* ``streams to joins`` went from +102.4 to -7.4 ps: the partition's
  ``out_valid`` selects the same 145 slice registers through placement
  buffers of 59 and 71 loads, which need the same kind of tree.
* The global route overflows: 2 gcells in the control registers' stretch of
  the row channel below the north row (x = 88 um), and the router's layer
  table counts 268 on M6 and M7, where the b18a67a run had none. Guide usage
  on M7 is highest over the east channel. The detailed route refuses to
  start on overflow, so this flow cannot route yet.
* Not run: ``12_route_hold`` (hold at FF on the global route's wires), the
  detailed route, extraction and sign-off.
