Top, placement by channel and global routing
============================================

The top's second pass stopped at global routing: 105% of the routing
resources, 1,807,211 overflow and 2.3 mm of wire, with -1,584 ps at SS after
hold repair. This pass reads why, changes the placement, and measures each
change at global placement, at the tree and at a trial global route. The
top's RTL is unchanged (frozen at e79d0eb). The partition views are new:
written from the second pass's routed database (13_final, commit 66c4cdd's
flow) one corner a session, with 316.5 ps of register insertion at SS
(223.4 at FF, 256.3 at TT); the partition is 288.144 um wide now, so the
die is 607.4 x 308.9 um (1.97:1). Every figure here rests on placement or
global-route estimates, the partition's views and the typical-only SRAM
model, so each is an estimate.

What the second pass's global route showed
------------------------------------------

The congestion report of the second pass (``12_global_route``) listed most
overflow in gcells of zero capacity over the partitions, on nets such as
``rx6_data``, ``sample_data`` and ``fh1_data``: the placer had spread the
input pipeline into the north channel and the joins and the control
registers over every channel, so nets ran east-west across partitions,
where only M7 (north-south) is open to the top. A count of cell area by
channel on the placed top gave 1,096 um2 in the row channels that the plan
keeps free, and the joins' flops in the west and middle channels.

Global placement cannot see that a net may not cross a partition east-west.
OpenROAD's region fences, the first fix tried, failed on this floorplan:
with a fence per unit (input pipeline, control, east column's tables, four
joins) the placer computed a negative target density for the fences
(GPL-0302: ``Automatically adjusting to uniform density -0.0900``) and
diverged (GPL-0304). Blocking the die outside one unit's fence, with the
other cells fixed, failed the same way, since the placer adds fixed cells,
blockages and the partitions' area without their overlap (``Fixed
instances area: 188436.746 um^2`` in a core of 186,623 um2).

What changed
------------

``flow/top/fences.py`` assigns each cell to a unit (a register by its RTL
name, a gate by the registers, partition pins and ports that it feeds) and
places the top in two passes, with hard blockages over the channels that the
plan gives no logic (the middle channel, the row channels and the south
channel west of the joins' area): the first pass places every cell; the
second, from the first's positions, holds the input pipeline in the west
channel, returns its strays there at the height of their pins, blocks the
rest of the west channel, and so moves the control registers to the north
channel, from where their nets reach the partitions' north pins on M7. The
blockages go before repair, so repair, tree and hold buffers may stand
anywhere. Further changes, each from a report of a run below:

* the joins (620 um2 each, 78% of their 11.7 um stretch of the east channel)
  may also use the east ends of the row channels and of the north and south
  channels, east of x = 430 um;
* the placement density went from 0.60 to 0.45: at 0.60 the control logic
  packed the north channel's west end, and after hold repair legalization
  failed there (DPL-0036, 47 cells, 100% of the channel's area at x = 80 to
  140 um);
* the tree's cells are locked after the clock balance: legalization after
  timing repair had spread a padding chain of BUFx2 cells, and one branch
  to the configuration registers grew from about 500 to 816 ps;
* the placement estimate takes signal wires as M6 (11.9 ohm/um) in place of
  the kit's default of 32 ohm/um, since the top's long nets run on M4 to M7;
  at the default, one net from the north channel to a partition two rows
  down read 920 ps of wire after repair;
* the tie cells of the partitions' unused inputs go beside their pins before
  repair (1,364 cells): the second pass had left them at the die's far edge,
  600 um from their pins;
* the re-phase gates of the clock control follow its registers to the
  southwest corner.

Runs
----

Trial global routes ran on copies of the placed database
(``global_route -congestion_iterations 3 -allow_congestion``, the stage's
layer adjustments, 4 threads).

=========================================== ========== ========= ============ ===========
placement                                    10_timing  GR usage  GR overflow  wire (um)
                                             WNS (ps)
=========================================== ========== ========= ============ ===========
second pass (views of 818b129)                -2,041.2     105.4%    1,807,211   2,315,342
units clamped into channels, density 0.60       -269.3  hold legalization failed (DPL-0036)
same, density 0.45, tree locked                 -294.5      33.8%      233,194     733,276
two passes, control north, ties unplaced                    72.2%      916,275
two passes, ties beside their pins              -727.7      46.5%      433,029
clamped, ties beside pins, M6 estimate          -174.0      34.6%      222,026
same, the stage's own global route                          39.2%      245,109     869,340
=========================================== ========== ========= ============ ===========

The two-pass placement moved the control registers north as intended,
but its trial routes overflowed more than the single pass with strays
clamped into their channels, so the single pass stands. Its tie cells, M6
wire estimate, pipeline strays placed at their pins' height and re-phase
gates at the corner come from the two-pass runs.

Result of the flow as committed
-------------------------------

The flow of commit 75e5c65, run from synthesis at 4 threads.

================== ========== ============ ======== ============================
stage               WNS (ps)    TNS (ns)    cells    note
================== ========== ============ ======== ============================
7_detail_place        -246.9        -8.3    24,702   interfaces: fh_ready -36.3,
                                                     tables out -90.9
9_clock_balance       -465.5      -141.1    26,207   core insertion 669.6 ps at
                                                     most, skew 64.5, control
                                                     540.3
10_timing             -174.0       -50.4    35,679   clock control reset into
                                                     the divider
11_hold (FF)          +137.3         0.0    42,653   hold -87.5 before the shift
                                                     stage
11_scan_hold (FF)                           43,032   hold +15.0 in shift
12_global_route                                      overflow 245,109; its
                                                     repair_design on the
                                                     routed estimate did not
                                                     finish in 20 minutes
================== ========== ============ ======== ============================

Other figures of this placement: outline 607.4 x 308.9 um (1.97:1), widest
channel 11.66 um (``flow/checks/outline.py``: PASS); SLVT 11.9% of cells;
flat timing of both placed levels with ideal clocks (``make
check-flat-estimate``) -504.8 ps setup at SS and -13.3 ps hold at FF, and
it fails on 1,160 registers of the tied-off relay slices, whose clocks are
constant. OpenROAD's drop analysis gives 7.36% (VDD) at ``7_detail_place``
and 0.61% at ``11_scan_hold`` on the same placement; the cause of the
difference was not found.

Where the overflow stands
-------------------------

In the committed flow's trial route the overflow lies over the partitions
(gcells of zero capacity on M2 to M6), on vertical layers for the tables'
read data, the partitions' scan pins and repair buffers' nets, and on
horizontal layers for the joins' nets in the east column. M7 carries 13% to
17% of its resources. The joins do not fit their stretch of the east
channel and spill into the row channels, from where their nets reach the
east-edge pins only round the partitions; the table and status nets of the
west column leave their pins along row channels of 4.3 um. Two more trial routes
of the committed placement: with M7 at its full capacity (no adjustment)
the overflow was 219,216 (from 222,026) while M7 carried 11.9%, and with
12 rounds in place of 3 it was 172,342 (M7 16.2%). The router does not
lack M7 over the partitions; a net that leaves a partition's north or
south pin (M5) has to climb to M7 through M6 within a row channel of
4.3 um, and the router takes M3 and M5 over the partition instead. Not
tried: a join with one skid register per half (the partition's output register as
the other), wider row channels within the 12 um bound, and routing
adjustments that steer vertical crossings to M7.

Not run: detailed routing, the final database, GDS, views and the top's
``signoff run``; the own scripts that need them (flat timing on extracted
data, the top's scan shift, the withdrawn-shape check of the top's GDS).
