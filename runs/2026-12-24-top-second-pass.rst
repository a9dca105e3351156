Top, scan capacity and second pass to global routing
====================================================

The top's own logic did not fit its 16 scan chains of 400 (8,753 flops). The
RTL was cut to 6,133 flops (384 a chain) without removing a function, then
reviewed, fixed and taken through the top flow again on views of the routed
partition. Timing here is the flow's own estimate from placement, with the
partition's Liberty views written from its first routed database (commit
818b129, extracted, 272 ps of insertion at SS) and the typical-only SRAM
model, so every figure is an estimate.

Flop count
----------

============================================ ======= =======
unit                                         before  after
============================================ ======= =======
joins, with the fh output registers           4,600   3,500
status snapshot and core-side copies            816     417
table transfer                                1,356     315
AXI slave and access result                     133     101
control registers                               137     137
symbol timing                                   137      89
input pipeline                                1,552   1,552
clocking and resets                              22      22
total                                         8,753   6,133
============================================ ======= =======

The join's output became one register loaded on ``fh_ready`` or an empty
output, the table request and answer registers one set for each column, and
the table transfer uses the AXI slave's held fields.

Review of the change
--------------------

An independent review of the change (``doc/design_review.rst``, R12 and R13)
showed from the placed top that ``fh{c}_ready`` now reached the discard run
flag 700 um away and the clock-gate enables of the join registers, whose gate
clock arrives about 190 ps before the mean: -92 ps placed, -630 ps after the
tree. A discard run now ends at a matched pair, and synthesis takes the
join's flops off the clock gates (26 gates became 6). A new bench run for the
status sample point then showed a race in RTL simulation between control-clock
registers and the core registers that they copied, and the copy moved to the
core clock at the middle edge. Bench (13 items), mutants (27 of 30, 20 of 20),
coverage (99.48% lines, 99.16% branches) and the four-state run pass on the
result (commit e79d0eb).

Flow
----

=================== ========== ============== ======== =========
stage               WNS (ps)   TNS (ns)       cells    runtime
=================== ========== ============== ======== =========
7_detail_place       -2,799.8      -5,783.5    33,842
9_clock_balance      -2,893.5      -6,168.8    35,842
10_timing            -2,041.2      -5,116.5    43,569
11_hold              -1,584.4      -3,237.8    48,627
=================== ========== ============== ======== =========

The worst paths, from the stage's interface report::

    fronthaul ready   fh3_ready -> u_join_c3.u_slice_in0 ...
    tables out        -435.2  g_column[1].request_address_q[4] -> u_part_c0_p1/tbl_addr[4]
    tables in         -718.5  u_part_c3_p1/tbl_rdata[46] -> g_column[1].answer_data_q[46]

The joins' 3,500 flops and their multiplexers do not fit in the 11.7 um east
channel, so the placer spreads them west over the die and ``fh_ready``
reaches them through chains of wire buffers. A trial that fenced the join
flops into the east channel made it far worse (the fenced flops' logic stayed
outside; -26 ns before repair), so the fence was not kept. The column nets of
the table transfer run about 220 um with four pins each. Both need a change of
the floorplan or of the RTL that this session did not reach.

The clock balance now cuts register groups by channel and by 100 um lengths
and pads them to a target fixed once. After the tree the core insertion
reaches 636.2 ps at most against 595, skew is 55.7 ps, and the control clock
reaches 541.1 ps against 420 (placement estimates, partition insertion from
its views).

The grid's M7 straps are 0.288 um at 2.7 um and the M8 and M9 straps 1.6 um,
fed at four points under each 16 um bump. OpenROAD's static analysis of the
placed top gives 3.27% (VDD) and 2.93% (VSS) against 2.0%, from 5.96% and
6.24% before. The rest of the drop is in the channels' rails and via stacks
to the input pipeline at the west edge. The new grid's DRC was not checked.

Not run: detailed routing, the final database, GDS, the top's views and its
sign-off run. See the run table for where global routing stopped.
