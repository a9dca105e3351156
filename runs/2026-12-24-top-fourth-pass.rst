Top, global route without overflow
==================================

The third pass stopped at global routing with 245,109 overflow, almost all of
it in gcells over the partitions on M3 and M5. This pass found why the
router would not use M7 there, widened the channels that were still short
of tracks, moved the control registers out of the west channel and took the
hold buffers off the control clock's source. The top's RTL is unchanged
(frozen at e79d0eb) and so are the partition views (second pass, 316.5 ps
of register insertion at SS). Slack figures before the detailed route rest
on placement or global-route wires, the partition views and the
typical-only SRAM model, so they are estimates.

Why the router avoided M7 over the partitions
---------------------------------------------

Probes on the third pass's placed database (``11_scan_hold``), one global
route each at 4 threads, with the segments written out by
``grt::write_segments`` and summed over the partitions' area:

===================================== ======== =============================== =========
probe                                 overflow            wire over partitions M7 demand
===================================== ======== =============================== =========
stage settings, 3 rounds               251,053 M3 76,756 um, M5 38,340, M7 204    70,952
every special wire removed (1 round)   225,852                    same pattern    71,323
signal and clock layers both M2 to M7  261,247                    same pattern    67,868
partition master typed CORE (1 round)   33,770                              M7   335,402
===================================== ======== =============================== =========

The congestion report gave every vertical gcell edge over a partition a
capacity of 0, although the abstract blocks only M1 to M6. With the
partition master typed CORE the router counts the abstract's obstructions
layer by layer and routes over the partitions on M7. Removing the power
straps changed nothing, so they were not the cause. ``global_route.tcl``
now types the master CORE while the grid is built and BLOCK again before
anything else runs. The detailed router reads the abstract's obstructions
itself.

CUGR (``global_route -use_cugr``) also used M7 over the partitions, but it
left M2 unused, and where the channels were full it took long detours
(``fh2_ready`` 816 um against 108 um), which read -3,836 ps on the routed
estimate. It was not taken further.

What changed
------------

* Row channels 4.32 to 10.8 um, north channel 10.8 to 11.88 um (it needs
  whole rows only), west and middle channels to 11.664 um. The die is
  611.3 x 329.4 um, 1.86:1 (``flow/checks/outline.py``: PASS, widest channel
  11.88 um). With the CORE typing alone the remaining overflow lay along
  the row channels (``tbl_rdata`` and the joins' nets) and at the north end
  of the middle channel.
* The control registers' fence is the north channel's west half and the
  west half of the row channel below the north row, in place of the west
  channel, where they had crowded the input pipeline of rows 2 and 3
  (3,915 overflow there on vertical layers).
* The divider register, clocked at the tree's root, also drives the phase
  registers, its own input and the next scan flop, which capture about
  600 ps later. Hold repair had put 25 buffers (700 ps) on the net that it
  shares with the clock mux, so the control clock came 700 ps late and the
  control-to-core paths read -698 ps. The data loads now hang behind a
  buffer of their own, and the nets to the mux are dont_touch
  (``timing.tcl``).
* The repair on the routed estimate is dropped from ``12_global_route``.
  With the router in incremental mode, ``repair_design`` rerouted the grid
  for every repeater that it tried; after 8 minutes (20 in the third pass)
  it had not finished its first net.
* 15 rounds against overflow in place of 5, and a layer adjustment of 0.10
  in place of 0.20 on M4 to M7.

Runs
----

Flow of commit 46e9693 from synthesis at 4 threads, except where noted. The
flow of 788c278 (a comment changed) repeated every stage's report and the
global route's database byte for byte.

================================================= ================== ======== ======== ========= ================
run                                               10_timing WNS (ps) overflow GR usage wire (um) cells after hold
================================================= ================== ======== ======== ========= ================
third pass (75e5c65)                                          -174.0  245,109    39.2%   869,340           43,032
wide channels, CORE typing, 5 rounds (probe)                           20,212    17.1%
same, divider nets kept clear, 15 rounds                      -342.9    8,280    17.7%   867,996           41,292
control out of the west channel, middle 11.664 um              -42.7      490    15.3%                     40,426
same, adjustment 0.10 on M4 to M7                                           0    13.2%   719,347           40,426
================================================= ================== ======== ======== ========= ================

The 490 that were left after 15 rounds all lay on horizontal layers in the
control registers' stretch of the row channel below the north row (x 50 to
100 um), up to a fifth over capacity, while the top used 15% of its
routing resources. With 0.10 on M4 to M7 the router reached zero after 13
rounds.

On the routed estimate the slow corner reads -455.6 ps (setup) and
-23.7 ps (hold, at SS): ``fh2_ready`` reaches the load enable of the join's
256-bit output register through a buffer with 94 loads (328 ps), with
425 ps of input budget. The hold buffers at the port and the clock's
arrival at the join's registers (630 ps against 748 ps at the port
registers' mean) take the rest.

Detailed route
--------------

``13_detail_route`` started on the zero-overflow result at 8 threads. Its
first round took 1 h 34 min (12 h of CPU, 19 GB, 22 GB at its peak) and
left 20,014 violations. The second round stood at 12,206 violations halfway
through, 55 minutes in:

=========== ===== ===== === ===== === === === ===== === ==
round 0        M2    M3  V3    M4  V4  M5  V5    M6  V6 M7
=========== ===== ===== === ===== === === === ===== === ==
spacing       205 1,517       334     422     1,903     43
short         574   446  45   638  65 342  56   647  24 84
end of line 2,210   699     2,340     530       655      4
cut spacing             817       216     233       141
=========== ===== ===== === ===== === === === ===== === ==

(end of line counts the router's EOL and eolKeepOut rows together; 4,795
rechecks, 10 on M1 and 19 shorts on V2 make up the total.) Wire after round 0:
649,877 um, 201,027 um of it on M7, and 501,369 vias. The route had not
ended when this record was written, so the top has no routed database yet.

``signoff run --early`` on the placed top (``11_scan_hold``) passed
placement, sdc, constrained and exceptions (34,970 timed endpoints, 4
exceptions). ``signoff run --only`` with the RTL groups on this commit
passed bench (13 of 13, 530.2 M/s), coverage (99.48% of lines, 99.16% of
branches) and mutants (27 of 30, control 20 of 20); equiv, rtl, structure
and crossings need the final database and did not run.

Not run on this pass: the detailed route's end, the final database, GDS,
views, the full ``signoff run`` of the top, its scan shift simulation and
flat timing on extracted data.
