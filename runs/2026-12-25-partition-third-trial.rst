Partition, third-pass trials at global route
============================================

The partition's second pass misses setup on its pass and relay ports and
hold at FF after routing (signoff/pending). We tried fixes before routing
and judged them at the global route, on a copy of the second pass's
build. None is kept in the repository yet, and nothing was routed. The
figures are the flow's own OpenSTA on estimated wires, so they are
estimates.

What the reports showed
-----------------------

* The placer left both stages of every pass and relay path at the far
  end of the partition: ``west_data_q`` a median 279 um from its pins,
  the ``relay_in`` registers 291 um and ``relay_in_ready`` 277 um. A
  register on a feedthrough can slide along it without changing the
  wirelength, so nothing held them at their pins.
* Most clock leaves arrive 35 to 42 ps later on the global route's wires
  than the placement estimate says, and the east branch (the reader
  registers, the SRAM copies and the relay's ready flop) 120 to 135 ps
  later, on long branch nets such as ``clknet_3_7_0`` (364 um, 12 loads).
  Hold repair at placement cannot see that, and it is the hold miss.

Trials
------

==================================== ======== ======== =========== ======== ======
run                                  SS setup FF setup FF hold     overflow cells
==================================== ======== ======== =========== ======== ======
second pass, ``10_global_route``     -301.3   -191.2   -88.3       556      47,665
registers held at an edge (first)    -195.8   -70.9    -93.9       489      48,395
held at their own edge, logic pulled -418.2   -255.8   -69.1       3,013    50,506
==================================== ======== ======== =========== ======== ======

The first run held the 829 pass and relay registers at an edge for the
global placement, but a fault put the east registers at the west end, and
it routed the clock on M5 and M6 alone, which did not help hold. With the
fault fixed, every one of those registers lay within 12 um of its own pin.
That run also moved the logic that feeds only those registers along with
them, which raised the wirelength by 16% and overflowed, so the move goes.
Its hold repair on the global route's wires had reached -26.7 ps (worst)
and -109 ps (total) after 1,134 endpoints when it was stopped; its setup
repair never ran. The edge placement alone has not yet been judged at the
global route.

Next: keep the edge placement of the feedthrough registers, and rebuild
the east branch of the clock tree so that the SRAM copies and the reader
leaf hang off nearby parents.
