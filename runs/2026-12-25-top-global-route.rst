Top, overflow and the joins at the global route
===============================================

The top's global route of the 19c819a flow overflowed, so the detailed
route could not start, and it read -124.9 ps of setup at SS (``fh1_ready``
into a join) and -7.4 ps on ``streams to joins``. We read the congestion
report, the router's per-layer usage and the layout around each hot gcell,
fixed each cause in the flow and ran the top from global placement to
``12_global_route`` at 4 threads, on the second pass's partition views.
The partition's abstract was written again from the same database with pin
openings, so these runs start from a new synthesis check and floorplan. The
RTL is unchanged.

Every slack here rests on global route wires, the partition's views and the
typical-only SRAM model, so it is an estimate. ``12_route_hold`` ran on the
best run only, and the detailed route was not run.

Overflow
--------

The router's total of 268 lay almost all in its layer table, not in the
congestion report::

   M6              992544        153670           15.48%             3 /  0 / 17
   M7             3514214        363844           10.35%             0 / 11 / 250

Reading the usage of each gcell back from the database put the M7 overflow
in 135 gcells at the clock taps, up to 20 nets on 9 tracks (151.05, 3.99 um),
and every net there was a ``clock_pad_*`` net. The balance script stacks a
group's padding buffers on its tap, and the router keeps a clock net that
reaches no register to M6 and M7. Routing those nets as signal nets did
nothing, because the router takes its clock nets from the timer::

   [INFO GRT-0019] Found 1338 clock nets.

so the padding chains now run in a line along their channel, one buffer a
micron (``flow/top/clock_balance.tcl``). The first global route then read 14
on M7, and 0 once the join trees below were fixed as well.

The congestion report's gcells lay in the control registers' stretch of the
row channel below the north row, at x = 88 um, beside the table pins of
``u_part_c2_p0``::

   comment: capacity:22 usage:23 overflow:1
   bbox = (87.7800, 238.8300) - (88.3500, 239.4000) on Layer -

The cells there filled 33% of the channel after placement and 48% after
hold repair. Each crossing from the control clock (``staging_q``,
``next_state``, ``kept_high_q`` into the core clock's table and symbol
registers) had taken a chain of 11 or 12 BUFx2, over 1,100 of them in the
channel's west 100 um, 13,820 over the whole top. Hold repair now may use
the HB delay cells, which the kit's rules otherwise bar: in run D it placed
5,969 HB4xp67, and the stretch was 42% full. One of the three runs with
this change (C) still overflowed one gcell there by one.

Joins
-----

With the partition's view the balance lands every group at about 624 ps at
placement, and on the global route's wires the joins' registers arrive within
about 20 ps of the mean (``reports/12_global_route.latency.txt``, a new
report of the stage). The stage had read its SDC before any parasitics, so
the port budgets counted from a reference register chosen on bare cell
delays. It now reads the SDC again on the routed wires. What remains between
the reference and the join on the ready path (702.7 against 614.7 ps) is the
5% derate, early against late, on 650 ps of insertion, which sign-off counts
the same way.

The ready's worst path had a leaf that stood 100 um from its 12 loads, 206 ps
of wire. ``flow/top/join_enables.py`` now moves every leaf and root to the
middle of its loads once the other moves are done, and cuts a leaf's loads
to at most 12 within 25 um. The two valid inputs of each join get trees the
same way, which takes out the placement buffers of 59 and 71 loads on
``out_valid``.

Runs
----

==== ========================================================== ============ ============ ========== =========== ========
run  change                                                     overflow,    WNS before   WNS (ps)   TNS (ps)    cells
                                                                report/table repair (ps)
==== ========================================================== ============ ============ ========== =========== ========
19c  19c819a flow, old abstract                                 2 / 268      -267.8       -124.9     -61,554     42,805
A    padding nets as signal nets, SDC read again, valid trees,  8 / 198      -295.9       -163.9     -46,961     43,199
     leaves of 12 loads
B    A and HB hold cells                                        5 / 188      -296.2       stopped\*              35,677\*\*
C    B, padding chains in a line, leaves to their loads         1 / 60       -409.9       stopped\*
D    C, leaves within 25 um, six balance rounds                 0 / 0        -213.8       -185.6     -15,392     35,311
D2   D, hold cells held during the setup repair                 0 / 0        -213.8       -201.8     -170,300    35,311
==== ========================================================== ============ ============ ========== =========== ========

\* The setup repair stood at -162.7 ps (B) and -134.5 ps (C) after 40 and
20 minutes, and both runs were stopped. Their overflow is the first global
route's. \*\* At ``11_scan_hold``.

Hold of run D, on the global route's wires:

=============================== ============== ==============
stage, corner                   19c819a        D
=============================== ============== ==============
``11_scan_hold``, FF            +15.0 ps       +15.0 ps
``12_global_route``, SS         +9.9 ps        -56.6 ps
``12_route_hold``, FF before    not run        -89.7 ps
``12_route_hold``, FF after     not run        +15.0 ps, 124 HB4xp67
``12_route_hold``, overflow     not run        0
=============================== ============== ==============

Worst path of each interface at the global route, after its repair:

======================== ========== ==========
interface                19c819a    D
======================== ========== ==========
samples in               176.0      134.1
samples to partitions    206.8      237.9
partition to partition   73.0       58.5
streams to joins         -7.4       135.4
fronthaul out            178.1      175.1
fronthaul ready          -124.9     -71.9
AXI in                   591.2      516.7
AXI out                  436.7      519.4
symbol strobe in         172.0      184.1
configuration out        166.7      159.4
tables out               -63.0      -59.4
tables and status in     225.0      232.7
======================== ========== ==========

What is left
------------

* Setup at SS is -185.6 ps, far from the -15 ps that the detailed route
  needs. The worst path is inside a join: the input slice's
  ``skid_valid_q`` selects 145 main-register bits through placement
  buffers of 63, 110 and 118 loads (390 ps), the same kind of net that the
  valid trees now cover. The ready path misses by 71.9 ps: its root drives
  15 leaves across the join (165 ps to the farthest). ``tables out``
  (-59.4 ps) is the column's write data broadcast from the north channel
  to four rows.
* Run D's setup repair at the global route swapped 15 HB4xp67 on crossings
  from the control clock for BUFx4 and BUFx6f, and hold at SS fell to
  -56.6 ps (TNS -102.2 ps). Holding every hold cell during that repair
  (run D2) kept hold at +2.3 ps but left setup at -201.8 ps and TNS at
  -170,300 ps, because the HB4xp67 at each ``fh`` ready port (67 ps at SS,
  where two BUFx2 had taken 34 ps) then stays on the ready path, so the
  flow keeps run D's repair. Hold repair at SS after the setup repair, and
  a lighter cell at the ready ports, were not tried.
* Control clock insertion is still 470 to 580 ps at placement against the
  specification's 420 ps, while the core's registers sit at about 624 ps.
  That gap is the hold delay that every crossing from the control clock
  into the core clock carries.
* Not run: the detailed route, extraction and sign-off, hold in the shift
  mode on the global route's wires, and hold at SS after ``12_route_hold``.
  Runs B and C were stopped in their setup repair, and run A's padding
  change had no effect and is not kept.
