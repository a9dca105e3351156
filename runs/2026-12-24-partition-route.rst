Partition from scan to routing
==============================

These runs took the partition from its placed database through scan
stitching, the clock tree, timing repair at two corners, global and detailed
routing (``make partition-route``, four threads, eight for the detailed
router). Timing is the flow's own OpenSTA view: SS and FF libraries, 5% OCV,
10% on the typical-only SRAM model, 30 ps setup and 8 ps hold uncertainty,
wires from placement or global routing, so every slack here is an estimate
until the routed database is extracted.

.. image:: beam_partition_clock_tree.png

The partition after the tree and hold repair (``9_timing``): the macro row
along the north edge, the logic band below it, M5 and M6 straps.

Scan
----

Chains are stitched by location right after global placement. The flops are
cut into 24 strips of equal count from west to east, each matched to the
``scan_in[k]``/``scan_out[k]`` pair at the same place on the south edge, and
each chain runs up the west half of its strip and down the east half. The
7,155 flops give chains of 298 and 299. A chain never ends on a flop whose
data comes straight from an input port (the boundary reset register). Every
clock gate's test enable goes to ``scan_en``. The 7,155 temporary tie cells of
the scan swap and the constant drivers of ``scan_out`` are removed.

After the tree, each chain is reordered so that flops on one clock leaf
follow each other, keeping the order in which the chain first reaches each
leaf. Leaf changes along the chains fell from 4,323 to 905, and the hold
endpoints before repair from 3,572 to 2,063.

Clock tree
----------

The first tree, with LVT buffers and the SRAMs on the nearest register leaf,
put registers between 317 and 447 ps::

    130.3  446.2 ^ clkbuf_leaf_22_clk_core_regs/Y (BUFx8_ASAP7_75t_L)

Each leaf that took two SRAM clock pins was that slow. The SRAMs are now held
out of the tree builder and each gets a copy of its nearest ungated leaf
buffer, on the same parent net. With SLVT buffers the spread was 274 to
352 ps at SS.

Hold repair then needed 4,720 endpoints and 9,341 buffers and still stopped
at the buffer limit (RSZ-0060). The worst case was an input port into a flop
at -100 ps. The reference register that the port budgets count from sat behind
a clock gate, and the register at the port on a plain branch::

    at SS: gated branch 283 ps, port register 375 ps
    at FF: gated branch 174 ps, port register 255 ps

Synthesis gives the clock gates RVT, which speed up from SS to FF far more
than the SLVT buffers, so gated branches balanced at SS came 80 ps early at FF.
The gates are now swapped to SLVT before the tree is built. The kit's delay
cells HB1 to HB3 are freed for hold repair (HB4 is three times slower at SS
than at FF and cost setup on shared nets).

=========================================== ======== ========== ======= ========
run                                         setup    hold (FF)  cells   hold
                                            SS (ps)  (ps)               cells
=========================================== ======== ========== ======= ========
LVT tree, HB1 to HB4 (placement estimate)   -70.2    -18.3      48,021  4,812 HB4
SLVT tree, HB1 to HB3                       -60.7    -2.7       47,576  about 4,500
SLVT gates, chains by leaf                  -19.8    -2.1       45,679  about 2,600
=========================================== ======== ========== ======= ========

Congestion
----------

The first global route overflowed in one place only, below the gap between
the two bank halves (x 140 to 200 um, y 20 to 60 um), where the eight banks'
512 read-data bits meet the read register and the pass and relay
feedthroughs cross the 26 um logic band (after three rounds, overflow in um
of track by region of 20 x 10 um)::

    y\x    140   160   180   200
     30     90   259   136     2
     20    158   421   300   107

Routability-driven placement cut the total from 2,072 to 1,356. A density cap
of 40% over the band below the read gap, 40 um to each side, then guided
global placement. The legalizer cannot honour a partial blockage (DPL-0036
after eleven minutes), so the cap is removed before detailed placement.

Global routing was slow at this size (15 to 30 s a round of rip-up). The
router also dropped the clock tree's double-spacing rule net by net and
started its overflow rounds again each time, which took over 40 minutes; the
clock nets are now routed at normal spacing. ``repair_design`` on the
global-route estimate made no progress in five minutes and was taken out of
that stage; the ECO stage repairs on extracted parasitics instead.

The scan enable was a constant in both modes' case analysis, so repair left
its 7,196 loads on the port. It is now buffered like any other net, and every
port gets a buffer (460 inputs, 619 outputs).

Detailed routing
----------------

The detailed router (eight threads) started with 462 units of global
overflow at the read gap and finished clean in 70 minutes (run of 818b129):

====================== ======= ===== ===== ==== === === ===
pass                   0       1     2     3    4   5-6 7
====================== ======= ===== ===== ==== === === ===
router violations      22,699  4,468 3,772 153  2   1   0
====================== ======= ===== ===== ==== === === ===

The routed partition has 526,815 um of signal wire and 598,193 vias, on M2 to
M6. The stage report counts 85,855 cells because decap and fill are in.

.. image:: beam_partition_routed.png

Sign-off by groups
------------------

The routed partition was streamed to GDS (``flow/stream.sh``, the SRAMs stay
empty cells since the kit has no layout for them) and judged by ``signoff
run --only`` in six groups side by side (run of 818b129):

================================================ ======== ===========================================
checks                                           verdict  figures and first failure
================================================ ======== ===========================================
placement, macros, grid, routing (antenna N/A)   pass     0 router violations, 526,815 um, 598,193 vias
sdc, constrained, exceptions                     pass
lvs                                              pass     7 of 7
gatesim                                          pass     16 of 16 (bench on both netlists)
equiv, crossings                                 pass     compared with scan_en = 0
structure                                        pass     after test_mode was listed as unread
power, ir                                        pass     92.0 mW, 0.95% drop (limit 1.0%)
corners, parasitics                              pass
slack                                            fail     setup -194.8 ps SS, hold -54.9 ps FF
electrical                                       fail     260 slew pins at SS, 24 scan outputs bare
rtl                                              fail     1,081 of 7,157 registers differ
drc                                              pass     3 of 3 (1,648 s)
clocks                                           fail     port registers 82.5 ps from the mean (47.2)
================================================ ======== ===========================================

The scan outputs lost their port buffers in the reordering by clock leaf,
which joins ``scan_out`` straight to the chain's last flop. The slack and slew
misses are the global-route estimate's, which no repair has addressed yet.
The comparison with the RTL is not diagnosed: equivalence with the
synthesized netlist and gate simulation of every bench run pass.

What did not run
----------------

The ECO stage (``flow/eco.tcl``: extraction, hold and setup repair with the
delay cells, incremental routing of the touched nets) is written but has not
run, so the final database comes from the detailed route and carries the
global-route estimate's misses until it does. ``signoff run --early`` on ``9_timing.odb`` passed lock,
placement, exceptions, constrained and sdc (31,564 timed endpoints).

The views' step printed a mean insertion of 165.2 ps at SS, where sign-off's
clocks check reads 298.8 ps on the same database; the step measures before
the SPEF-level delays settle and must be checked before the top balances
against it.
