Beamspace combiner integration notes
====================================

The chip places the combiner (``beamspace_combiner``) as one hard block. On
its fifth pass the block measures 611.3 x 329.4 um (the outline goal is at
most 206,000 um2) and holds eight copies of the hardened partition
(``beam_partition``, 288.1 x 69.1 um) in two columns of four, with the top's
own logic in the channels between them. It runs on one core clock of 943 ps.
The behaviour at the ports is given in the specification and the interface
document (Beamspace combiner specification, Beamspace combiner interface).

The block is not signed off, and the project overview lists what is open
(Chinaberry-BSC beamspace combiner, Open items). Every measured figure below
names its run, and figures that rest on the typical-only SRAM model, on the
partition's views or on wires estimated before extraction are estimates.

Edges and port budgets
----------------------

=========================== ===== ============ ========== ======================
ports                       dir   edge (pins)  clock      budget in ``func``
=========================== ===== ============ ========== ======================
``rx{s}_*``, s = 0 to 7     in    west (M4)    clk_core   380 ps input
``fh{c}_*`` outputs         out   east (M4)    clk_core   425 ps output
``fh{c}_ready``             in    east (M4)    clk_core   425 ps input
AXI4-Lite inputs            in    north (M5),  clk_ctrl   945 ps input
                                  west half
AXI4-Lite outputs           out   north (M5),  clk_ctrl   945 ps output
                                  west half
``ctrl_phase``              out   north (M5),  clk_core   425 ps output
                                  west half
``sym_strobe``              in    north (M5)   clk_core   330 ps input
``clk_core``                in    southwest                943 ps period
                                  corner (M5)
``rst_n``                   in    southwest    clk_core   472 ps input
                                  corner (M5)
``scan_in[207:0]``          in    south (M5),  clk_core   472 ps input
                                  north row's
                                  north (M5)
``scan_out[207:0]``         out   south (M5),  clk_core   472 ps output
                                  north row's
                                  north (M5)
``scan_en``, ``test_mode``  in    southwest               held at 0
                                  corner (M5)
=========================== ===== ============ ========== ======================

A budget is the delay outside the block, counted from the mean arrival of its
clock at the top's registers, not from the ``clk_core`` pin. Every minimum
(hold) delay is 0. The AXI4-Lite inputs include ``axi_aresetn``. The
constraints take each input driven by a ``BUFx4_ASAP7_75t_R`` and each output
loaded with 4 fF. In ``shift`` ``scan_en`` and ``test_mode`` are held at 1 and
every other port has 6 ns of the 10 ns period. The budgets of the reset and
test ports are the project's own, and the specification gives their reasons
(Port budgets of the top level).

Each sample stream enters at the height of the partition pin that its port
register drives, and each fronthaul port leaves at the height of the east
partition's pin that feeds its join. Apart from the clock, every port goes
straight to or from a flop near its pin. The exceptions are the ready inputs.
``fh{c}_ready`` reaches the load enables of its join's input slices and output
register in the same cycle, and the AXI ready and valid inputs reach the
slave's load enables.

The sample streams have no ready, because the radio cannot stall. A subcarrier
is two beats, with gaps allowed anywhere, and the block takes one subcarrier
every two cycles (530.2 M/s measured by the top's workload run). A section
leaves ``fh{c}`` 26 cycles after its last beat at ``rx`` when the framer is
ready. The radio must keep the skew between a carrier's two polarizations and
the spacing of their first beats to the rules of the specification (Symbol
numbers), and ``sym_strobe`` to its timing against the first beats
(specification, Configuration and symbol timing). How long the framer may hold
``fh{c}_ready`` low without losing data is given in the specification (Top
level). A longer stall drops whole sections, which are counted, and the framer
never sees a partial section or a drop marker.

On the fifth pass, routed and extracted (``signoff run`` with ``--record`` on
1b0ad24), the ports do not yet meet all their budgets. The worst setup path
starts at ``fh2_ready`` (-353.7 ps at SS), a scan output misses its output
budget by 65.4 ps, and output hold misses by 8.0 ps at FF.

Clocks and the control phase
----------------------------

The chip drives ``clk_core`` into the southwest corner, at 943 ps in ``func``
and at 100 MHz in ``shift``. The block makes ``clk_ctrl`` (1,887 ps) itself by
dividing ``clk_core`` by two, and in ``shift`` it passes ``clk_core`` in its
place. The two clocks are synchronous and nothing is asynchronous.

The AXI4-Lite ports are timed on ``clk_ctrl``, so an AXI master on the core
clock must know which core edges start a control cycle. ``ctrl_phase`` is 1
during each core cycle that starts with a rising edge of ``clk_ctrl``, and the
master launches and samples on the core edge after each cycle with
``ctrl_phase`` at 0. The divider never stops and keeps its phase through a
reset of either domain alone. It is re-phased only while both resets are
asserted, when one control cycle may last three core cycles, and
``ctrl_phase`` shows it. A reset held from power-up need not re-phase it, so
the master follows ``ctrl_phase`` from the start rather than assume a phase.

The divider (``u_clock_control.divider_q``), the control reset register
(``control_reset_n_q``), its core copy and the previous-cycle flag
(``u_clock_control.control_reset_seen_n_q`` and ``both_in_reset_previous_q``)
have no reset. The RTL writes the copy and the flag so that a four-state
simulator resolves them (specification, Clocks), but in the netlist they are
plain flops, and a four-state simulation of it keeps ``clk_ctrl``,
``ctrl_phase`` and every AXI output unknown from time zero, whatever the resets
do. A gate-level simulation must therefore give these four registers and the
core reset's boundary register (``u_clock_control.core_reset_n_q``) a value, 0
or 1, at time zero.

Timing is checked at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% OCV, 30 ps of setup and 8 ps of hold uncertainty. The chip balances
its neighbours against these insertion delays:

======================= ======================== ============================
figure                  target                   measured, fifth pass
======================= ======================== ============================
core insertion          at most 595 ps           657.9 ps mean at SS
control insertion       at most 420 ps           553.9 ps mean at SS
core port registers     within 47.2 ps of their  73.0 ps at FF, 55.3 ps at TT
                        mean
flat core skew          within 100 ps over every not measured on routed data
                        register of both levels
======================= ======================== ============================

The measured figures are sign-off's on the routed and extracted top, with the
partitions' registers taken from their views (316.5 ps of insertion inside at
SS), so they are estimates. On the views of the signed-off partition, which
carry 245.0 ps inside at SS, the top has been built to its global route only.
There the mean arrivals read 585.7 ps on the core clock and 438.7 ps on the
control clock (estimates on the global route's wires with the flow of 1a8bb10,
from the run record Top, clocks and joins at the global route, section Runs).

In the current layout ``clk_ctrl`` therefore reaches the top's registers about
147 ps before ``clk_core`` (an estimate from that global route, against tree
targets of 400 ps and 550 ps), and the AXI4-Lite budgets count from
``clk_ctrl``'s mean arrival. A master whose clock the chip balances with
``clk_core`` would sample the AXI outputs that much after they may change,
since their minimum output delay is 0, and its inputs would get that much less
than 945 ps. The master's AXI registers should therefore take their clock at
``clk_ctrl``'s mean arrival, which keeps 945 ps each way. Otherwise the chip
must budget the offset on both sides.

Resets
------

Both resets are active low and synchronous, and each is registered at the
boundary of each level.

=============== ================ ================== =============================
reset           timed on         minimum length     clears
=============== ================ ================== =============================
``rst_n``       clk_core, 472 ps 8 core cycles      partitions, input pipeline,
                                                    joins, symbol timing, core
                                                    side of table transfers
``axi_aresetn`` clk_ctrl, 945 ps 4 control cycles   AXI slave, control registers
                                                    (``NEXT_CFG``, ``APPLIED``,
                                                    the staging register and
                                                    the kept high half to 0),
                                                    control side of table
                                                    transfers
=============== ================ ================== =============================

The tables keep their contents through either reset. While the core is in
reset no port accepts a transfer: beats and strobes are ignored, the stream
valids are 0, and every table access is answered SLVERR without effect. During
a control reset the AXI ready outputs are 0. Take edge r as the first
``clk_core`` edge that samples ``rst_n`` high. Beats and strobes count from
those sampled at edge r + 2, and a table access whose address handshake comes
at edge r + 3 or later sees the core out of reset. The specification gives the
full rules (Resets).

Modes and scan access
---------------------

====== ============================= ==================================
mode   ``clk_core``                  held
====== ============================= ==================================
func   943 ps                        ``test_mode`` = 0, ``scan_en`` = 0
shift  10 ns, ``clk_ctrl`` bypassed  ``test_mode`` = 1, ``scan_en`` = 1
====== ============================= ==================================

``test_mode`` selects ``clk_ctrl`` through a plain AND-OR mux, so the chip
changes it only while ``clk_core`` is stopped. Only the two modes are timed. A
capture cycle, with ``test_mode`` at 1 and ``scan_en`` at 0, is in neither, so
test patterns that capture are not covered by sign-off.

The scan ports carry 208 chains of at most 400 flops, and no chain leaves its
level.

======================== =================================== =============
scan port bits           chains                              flops a chain
======================== =================================== =============
24p + 23 to 24p          the 24 chains of partition          299 or 300
                         p = 2c + polarization
                         (``u_part_c{c}_p{polarization}``)
207 to 192               the top's own 16 chains             383 or 384
======================== =================================== =============

The chains are stitched by location after placement, so their order is not in
the RTL, and the top's own scan pins stand on the south edge below their
chains' ends, so their places are given by the top's LEF and DEF. Each level's flow writes it to ``reports/scan_chains.tsv`` in its
build folder. The project's scan shift simulation on the fifth pass's final
netlists shifted a pattern through all 208 chains (63,597 flops) in 448 cycles
and passed.

Power
-----

The block has one supply, VDD and VSS. M8 and M9 carry only power, the top's
signals route on M2 to M7 and the partitions' on M2 to M6. The chip connects
at bump pads on M9: 16 um pads, 50 um apart for each rail in both directions,
the first VDD pad centred 12.5 um from the southwest corner in x and y and the
first VSS pad half a pitch further. The points where the pads meet the M9
straps stand in the top's sign-off configuration as its power sources, 84 VDD
and 72 VSS pads on the fifth pass's outline, and ``flow/top/bump_sites.py``
holds that list to the built grid.

The drop budget is 3% per rail in all, 1.0% inside a partition and 2.0% at the
top.

================= ============================== ===============================
figure            measured (estimate)            run
================= ============================== ===============================
partition power   90.1 mW at TT with the         ``signoff run --record``,
                  workload's activity, its SRAMs partition, 7ed2598 (flow
                  at 2.5 mW per 256x64 and       of 03212bd, SIGNOFF PASS)
                  1.5 mW per 128x64
partition drop    0.712% (VSS) and 0.573% (VDD)  same
                  against 1.0%
top power         no sign-off figure; 0.749 W at ``signoff run`` and
                  TT in OpenROAD's analysis      ``flow/top/ir.tcl``, fifth pass
top drop          1.32% (VDD) and 1.79% (VSS)    ``flow/top/ir.tcl`` at
                  against 2.0%, OpenROAD's       ``11_scan_hold``, flow of
                  analysis at the bump sites     b18a67a
================= ============================== ===============================

Sign-off's power and drop checks of the top stopped on the fifth pass, because
the top's limits named SRAM powers, which sign-off looks for among the top's
own macros, while the SRAMs sit inside the partitions. OpenROAD's analysis
stands in. It takes each partition at 87.3 mW (its SRAMs at the estimates and
60.8 mW of logic after its clock tree, at TT with the default activity) and
the top's cells at the default activity.

Views
-----

``make handoff`` builds the hand-off views of each level, ``beam_partition``
and ``beamspace_combiner``, from committed files into
``build/handoff/<level>/``. None of them is committed.

============= ================================ ===================================
view          corners                          notes
============= ================================ ===================================
GDS                                            the kit's cells, and at the top the
                                               partition's own GDS. The SRAMs stay
                                               empty cells, since the kit has no
                                               layout for them
abstract LEF                                   pins and obstructions
Liberty       SS, TT, FF                       each written in a session of its own
                                               corner, from the functional SDC with
                                               no driving cell on the clock port
netlist                                        final, scan chains stitched
SPEF          each extraction corner           the kit has one rule set, so one
SDC           ``func``, ``shift``
============= ================================ ===================================

A partition's Liberty view makes its clock ideal with the mean register
insertion of its corner, since the top's path timing would otherwise ignore
the partition's own tree: 245.0 ps at SS, 193.4 ps at TT and 165.3 ps at FF in
the views written by ``make top-abstract`` from the signed-off partition
(flow of 03212bd), against 316.5, 256.3 and 223.4 ps on the second pass, whose
views the fifth pass of the top used. On the fifth pass the partition's
abstract obstructed the whole block on M1 to M6, its pins included, which left
18 shorts at six partition pins in the top's route; the abstract now opens
each pin's layer around the pin (``flow/checks/pin_access.py`` passes on the
views of 03212bd), and no top route has used it yet.

No complete hand-off set has been built and read back yet. On the fifth pass
``make top-views`` wrote the top's LEF, SPEF and a Liberty view at each of SS,
TT and FF beside its final netlist and GDS, and no tool read them back.

The typical-only SRAM model
---------------------------

The kit's SRAMs (``fakeram_256x64``, ``fakeram7_128x64``) have a typical
Liberty view only, which every corner uses with a 10% derate, and no layout.
Resting on them are every slack inside the partition and so its closure at SS
and FF, the partition's power and drop (the SRAMs counted at the requirements'
estimates), the top's drop analysis, and the partition's GDS, in which DRC and
LVS see no SRAM inside. The block's port arcs start and end at flops and do
not cross an SRAM. The chip needs to re-time and re-check both levels with the
released macros' views at every corner.