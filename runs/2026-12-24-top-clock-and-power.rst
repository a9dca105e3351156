Top power grid, scan and clock trunk
====================================

These runs took the top from placement into its power grid, scan stitching
and the designed core trunk (``make top-cts``, four threads), on partition
views written from the partition's ``9_timing`` database. Nothing at the top
was routed, so the figures below are estimates from placement and OpenROAD's
own drop analysis, and none comes from a ``signoff run``.

Power grid
----------

The top adds M7 straps (0.544 um at a 5.4 um pitch) onto the partitions' M6
pins, an M8 mesh (2 um at 10 um) and M9 straps (10 um at 50 um) with one bump
site for each rail every 50 um (72 VDD and 72 VSS sites, given to sign-off as
the supply's sources by ``flow/top/bump_sites.py``). M6 to M7 vias use a cut
pitch of 0.078 um and M8 to M9 0.114 um; M8 and M9 get the extraction rules'
resistance before any drop analysis.

The first analysis read 4.9% of drop, because the solver feeds a partition's
long supply pin at one point. The partition LEF's supply pins are now cut into
pieces of 2.7 um (``flow/top/supply_pins.py``), which gave 0.28% on the bare
grid. On the placed top with default activity (0.97 W) the drop rose to 6.0%
on VDD and 6.2% on VSS, through single via stacks from M2 to M7 in the north
and west channels, against the specification's 2.0% for the top. The channels
need more straps; this is open.

Scan
----

The stitcher of the partition (``flow/scan_chains.py``) serves the top too.
On the RTL before the join input slices and the table links, 5,308 flops
went into 16 chains of at most 332. The current RTL has 8,753 flops at the
top, which need chains of 548 against the limit of 400 on 16 chains, so the
stitcher stops. This is open at the RTL level (see the README).

Clock trunk
-----------

The trunk is placed by script along the south channel, up the middle
channel and along the row channels to each partition's clock pin, and the
tree builder builds leaves from taps in each channel. Clock gates, clones and
partition pins are padded by measurement.

========================== ========= =============
figure                     measured  target
========================== ========= =============
core target latency        693 ps    about 550 ps
trunk to partition pins    about 390 ps
core insertion, worst      783 ps    at most 595 ps
core skew                  126 ps    within 100 ps
control clock insertion    742 ps    at most 420 ps
padding buffers            234
========================== ========= =============

The trunk to the north-east partition pin alone takes about 390 ps at SS,
and the partition adds 302 ps inside, so 595 ps cannot be met with this
trunk and this partition tree. The control clock spends about 200 ps in the
divider and mux and crosses about 300 um to the registers.

The partition views must carry the partition's insertion delay: with a
propagated tree, ``write_timing_model`` puts it only into the clock-tree-path
attributes, which the top's path timing ignores (the ``out_valid`` arc read
152.7 ps instead of 454.6 ps at SS). The view step now makes the clock ideal
with the mean register insertion of its corner.

Timing
------

Placed on the RTL before the last top changes, WNS was -140.4 ps. On the
current RTL it is -2,133 ps (``u_join_c2`` input slice to ``fh2_user``), and
hold repair after the tree stopped at the buffer limit (RSZ-0060, 5,486
buffers on 3,099 endpoints): the SDC had been read before parasitics, and both
corners were loaded in one session with a divided clock. Both are changed in
the scripts but were not run again.
