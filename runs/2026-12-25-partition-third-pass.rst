Partition, third pass
=====================

The second pass placed at -138.2 ps and read -301.3 ps at the global route
and -328.7 ps routed and extracted, with hold at -85.5 ps at FF. This pass
goes after the causes: the flow's wire estimate, where the feedthrough
registers are placed, the clock tree, and where hold is repaired. Slacks
before extraction are the flow's own OpenSTA figures on estimated wires and
on the typical-only SRAM model, so they are estimates.

Where the slack went
--------------------

``flow/path_split.py`` takes the worst path to each of 2,000 endpoints at
SS and splits it into the launching clock (or an input's outside delay),
cell delay, wire delay and required time. For the second pass, the 100
worst endpoints after extraction moved like this (means, ps):

=============================== ======= ======= ======= ======= ========
second pass                     slack   launch  cell    wire    required
=============================== ======= ======= ======= ======= ========
placement (``9_timing``)          57.1   859.9   178.6    77.0   1172.7
global route, before repair      -65.5   939.0   207.4   146.5   1227.4
extracted (sign-off's SPEF)     -124.1   925.8   217.6   189.1   1208.5
=============================== ======= ======= ======= ======= ========

Wire delay grew 2.5 times from placement to extraction and still 43 ps
from the global route to extraction, and the launching clock of these paths
(most start at the east branch or at an input) came 66 ps later.

Wire resistance and capacitance
-------------------------------

The platform's layer values come from other designs. ``flow/rc_fit.py``
fits resistance and capacitance per micron of each layer to the second
pass's extraction, by least squares over the 5,583 routed nets of 20 um and
more. The resistance fit is exact (median error 0.0%), the capacitance fit
has a median error of 6.2%. The result is committed as
``flow/settings/beam_partition.wire_rc.tcl`` and read by every stage.

===== ================ ================ ================ ================
layer platform ohm/um  fitted ohm/um    platform fF/um   fitted fF/um
===== ================ ================ ================ ================
M2    46.2             29.7             0.185            0.180
M3    36.3             31.3             0.154            0.185
M4    20.3             18.0             0.189            0.215
M5    19.3             19.0             0.172            0.196
M6    11.9             11.9             0.176            0.199
===== ================ ================ ================ ================

Placement now estimates signal wires at the routed mix of layers,
21.1 ohm/um and 0.197 fF/um, against 32.3 and 0.173 before.

Clock tree
----------

The stock tree builder gave one clock gate to each enable, so 5,538 of the
7,194 sinks (77%) hung on sub-trees of their own below 39 gates near the
root. It balanced those sub-trees against the free registers with chains of
delay buffers, and the arrivals at SS spread from 241 to 320 ps at
placement (mean 278 ps). Splitting each gate by location, one copy for at
most 20 registers, under the same builder made it worse (mean 325 ps): the
builder put the 295 gates on a macro tree of their own and still built a
sub-tree under each.

``flow/clock_tree.py`` now builds the tree itself:

- every clock gate is split into copies of at most 20 registers each, placed
  among them, so a gate takes the place of a leaf buffer;
- the free registers get a leaf buffer for each group of at most 20, and
  each SRAM one of its own, on the same level;
- an H-tree of three levels halves the core east-west from a root in the
  middle, so that each path has the same length of wire and number of
  buffers, and its 16 slices get taps of at most 12 leaves each (the
  feedthrough registers crowd both ends, with up to 94 leaves to a slice);
- the leaf drivers are then sized, up for a late group and down for an early
  one, until the leaves meet within 8 ps of their median.

========================================== =========== ========== ==========
tree, arrivals at SS at placement          first (ps)  last (ps)  mean (ps)
========================================== =========== ========== ==========
stock builder (second pass)                241.4       320.4      278.3
stock builder, gates split                 277.5       370.3      324.6
H-tree over split gates, before sizing     229.5       369.0      280.5
H-tree with taps and leaf sizing           239.2       272.9      249.5
third pass, ``8_clock_tree``               239.2       279.6      251.0
========================================== =========== ========== ==========

The first row is the second pass itself, the next three are trials on its
placement, and the last is this pass. The port registers came within 15.6 ps of their mean without any
balancing step (sign-off allows 47.2 ps).

Feedthrough registers and the relay slices
------------------------------------------

Global placement now starts with the 829 registers that meet only pass or
relay ports fixed at their own edge, level with their pins, and lets them
go for legalization, and the read gap between the bank halves is kept free
of cells during global placement (the second pass's overflow sat at its
foot). The first run with these, the fitted wires and the new tree placed
at -14.1 ps and routed globally with no overflow (556 on the second pass),
but read -195.7 ps there. Its worst paths were all in the relay's east
slice:

============================================ ======= ====== ====== =========
``relay_out_user[12]`` D                     slack   launch cell   wire
============================================ ======= ====== ====== =========
placement                                      9.8   668.6  318.3   128.7
global route                                -195.7   685.2  368.6   280.6
============================================ ======= ====== ====== =========

The slice's skid registers meet no port, so they were not held, and the
placer put them and the output muxes about 100 um inside, between the west
slice's registers and the east ones. The ready input then reached each
output register's load enable through three buffers of wire. The skid
registers of each slice are now held at their slice's edge too (974
registers in all), which puts each mux beside its register.

With that, global route before repair read -122.5 ps at SS and -7.6 ps of
hold at FF, still with no overflow, and setup repair on the global route's
wires cleared every setup miss (+10.1 ps in its own view, 133 endpoints,
398 cells resized, 19 buffers). Two things then went wrong:

- The incremental route after the repair stopped with ``GRT-0232``
  (routing congestion too high) in the hold repair's updates, until the
  incremental route was started with ``-allow_congestion`` as well.
- Once the repaired nets and the cells that legalization moved were routed
  again, setup read -87.6 ps after the first round and -353.9 ps after a
  second, on the spatial DFT's adder paths at the west end. The worst had a
  weak AO21x1 driving 33.7 fF (541.7 ps of slew): legalization had moved its
  load 21 um, into the band's most crowded corner, and the net was rerouted
  around it.

The west half of the band was 70 to 100% full in 4 x 10 um bins, against
about 30% in the east half. The second pass was the same. Routability-driven
global placement had raised its own target density to 0.90
(``GPL-0052``, ``GPL-0057``) while trying to lower a congestion estimate
that read the router's layer adjustments for the placer (0.50, 0.30,
0.20), and then reverted to its least crowded iteration (``GPL-0089``).
Global placement is now timing-driven only, and the feedthrough registers
stand in eight columns rather than four.

Global route, judged
--------------------

With timing-driven placement alone the partition placed at +10.6 ps
(hold +10.0 ps at FF after the placement's hold repair), and the global
route stage ran two rounds of setup and hold repair on its own wires:

=================================== ======== ======== ======== ======== ========
``10_global_route``                 SS setup SS TNS   FF hold  overflow cells
=================================== ======== ======== ======== ======== ========
second pass                         -301.3   n/a      -88.3    556      47,665
third, before repair                 -75.5   n/a      -33.0    3        46,220
after round 1                        -16.2   n/a      +6.1     n/a      n/a
after round 2                        +10.3    0.0     +15.0    n/a      47,080
=================================== ======== ======== ======== ======== ========

Round 1 resized 103 cells, added 25 buffers and cloned 5 for setup (107
endpoints) and put 822 hold buffers on 815 endpoints; round 2 needed 40
resizes and 8 hold buffers. The incremental routes report no congestion
summary of their own, so the overflow after repair is not known; the first
route had 3 gcells over. Legalization after each round still moved a cell
by up to 35.7 um. SLVT stands at 8.9% of cells and the free core at
57.5%. These meet the gate for the detailed route (setup at least -15 ps,
hold at least +10 ps), which was started on this database.

On the global route's wires the tree's sinks arrive from 268.5 to
352.4 ps at SS (mean 285.6 ps), against 243 to 295 ps at placement: about
30 ps later, and a tail of late sinks that the hold repair then covered.
The plan gives the partition 240 ps and 40 ps of skew, so both are still
missed in estimate and stay open until the routed tree is extracted.

A copy of the same run with the placement density at 0.58 instead of 0.65
gave the same figures to the last digit at every stage: timing-driven
global placement stops on its own overflow target here, so the setting is
left alone.

Detailed route and extraction
-----------------------------

The detailed route of this database ended with no violations after 47
minutes on ten threads (21,749 after the first pass, 4,641 and 4,078 after
the next two, 0 at the end), against 2 left after 64 rounds and 2.9 hours on
the second pass. The two M2 spacing violations of the second pass sat at the
read gap's edges. Global placement now keeps the gap empty, and the later
stages put only 95 buffers, inverters and hold cells into it (with fill and
taps), against the read register's logic before; no violation came back.

``signoff run --only parasitics,corners,slack,clocks,electrical,routing,antenna,placement``
on ``13_final`` of this flow (not a whole run):

=========================== =============================== ===============================
check                       second pass (whole run)          third pass (``--only``)
=========================== =============================== ===============================
setup, func, SS             -328.7 ps                        -25.7 ps, 5 endpoints, -76.5 ps in all
hold, func, FF              -85.5 ps                         met at every corner
hold, shift, FF             (in the above)                   -10.1 ps, 21 endpoints
port registers              121.7 ps from their mean         within 47.2 ps
clock slew at TT            21 pins over 60 ps               184 pins over, worst 137.6 ps
signal slew at SS           135 pins over 320 ps             220 pins over, worst 674 ps
routing                     2 violations                     passes
=========================== =============================== ===============================

The remaining setup miss runs from the relay's ``middle_tag`` registers
through their own load enable. The shift-mode hold misses are input ports
into their first registers (``in_data``, ``tbl_wdata``), which the flow's hold
repair sees only in the functional mode's budgets. The clock slew misses are
leaves whose driver the tree's sizing step took down a size to slow an early
group: the sizing needs a floor that keeps the slew under 60 ps at TT. The
signal slew misses come from the hold and setup repair on the global route's
wires, which ran no slew repair after it.

The 100 worst endpoints after extraction, as for the second pass (means,
ps). The placement and global-route rows are read before the global route's
repair, so part of the change from there to extraction is the repair's:

=============================== ======= ======= ======= ======= ========
third pass                      slack   launch  cell    wire    required
=============================== ======= ======= ======= ======= ========
placement (``9_timing``)          54.0   358.3   686.6    18.1   1117.0
global route, before repair        1.4   293.8   793.9    54.3   1143.4
extracted (sign-off's SPEF)       16.0   306.3   746.9    76.9   1146.0
=============================== ======= ======= ======= ======= ========

Wire delay now moves 23 ps from the global route to extraction, against 43 ps
on the second pass, and 36 ps from placement to the global route against
70 ps.

Not run: drc, lvs, gatesim, equiv, rtl, power, ir and the other checks of a
whole run, the partition's views, and the top on them. The figures of
``8_clock_tree`` and ``10_global_route`` above are the flow's own estimates.

runs/beam_partition_third_routed.png shows this pass's ``13_final``.
