Partition, the ECO's route
==========================

The committed ECO (flow of 99a8a9a) failed a whole ``signoff run`` on
routing (7,858 rule violations), DRC and LVS, although its own detailed
router had counted one violation. This record gives the cause, the fix, and
the runs of the ECO made after it. Slacks from the flow's own extraction
are OpenSTA figures on the typical-only SRAM model and are estimates.

Cause: the extraction rewrites the routed wires
-----------------------------------------------

The ECO stage extracted the routed database (``extract_parasitics``) at its
start and again after its route, and wrote its database after the second
extraction. Three probes, each with the router's own rule check
(``drt::check_drc``) on the strip x = 0 to 20 um of the partition, by
OpenROAD sessions run by hand on the databases of the build folder:

.. list-table::
   :header-rows: 1

   * - database
     - markers in the strip
   * - third pass, ``11_detail_route`` as written
     - 49
   * - the same, extracted in the session and checked there
     - 65,657 (shorts to VDD, minimum area, rect-only, spacing, end of line)
   * - the same, extracted, written and read back in a new session
     - 65,657
   * - the committed ECO's ``13_final``
     - 65,809

So the extraction changes the wires that it reads, and the database
written after it keeps the change. The check in the third row is what
sign-off's routing check sees in its own way (7,858 in the committed
ECO's run). The same extraction in the same session before the repair is
also the likely cause of the detailed router's divergence in incremental
mode (about 2 million violations in its first round, even for one net):
a probe on the third pass's database as written, with the wires of nine
nets taken away, ended its first round of ``detailed_route`` with one
violation.

Fix (5e5c8e2): the ECO reads the SPEF that a session of its own extracts
from the routed database (``flow/spef.tcl``, a make rule that writes no
database), and extracts its own route only after its database is written.
The top's ECO stages had the same fault and take the same change (4a29b4e,
not run since). A cut of a wide clock leaf now falls at the widest gap
between its sinks, not at the median.

Trial: the tree's sizing floor and leaf span in the tree stage
---------------------------------------------------------------

Beside run A, stages 8 to 10 ran again in a build folder of their own with
two changes to ``flow/clock_tree.py``: a leaf (a clock gate's copy or a leaf
buffer) spans at most 25 um, cut at the widest gap between its registers,
and after the sizing rounds every leaf driver whose slowest sink reads over
45 ps at SS on the placement estimate goes up a size. The tree stage made
307 gate copies and 375 leaf buffers (295 and 350 before), and the floor
took 228 drivers up a size in its first round, from a slowest sink of
118.5 ps to 44.9 ps after four rounds.

.. list-table::
   :header-rows: 1

   * - at the global route
     - third pass
     - trial
   * - clock sinks at SS
     - 268.5 to 352.4 ps, mean 285.6 ps
     - 254.8 to 330.1 ps, mean 295.7 ps
   * - setup at SS
     - +10.3 ps
     - -131.2 ps, TNS -391.0 ps
   * - hold at FF
     - +15.0 ps
     - -1.3 ps
   * - overflow (the last incremental route)
     - 3
     - 24

The worst paths are the pass feedthrough's output registers into their
ports, each through an HB3 hold cell with 221 to 240 ps of output slew that
the hold repair of the second round inserted and its setup repair did not
take out. The trial was not routed and not kept; why the hold repair padded
those outputs on this tree and not on the third pass's was not found.

ECO run A: whole-block route, flow of 5e5c8e2
---------------------------------------------

The repair on the third pass's SPEF resized 24 clock drivers, cut six
leaves, and changed 1,028 cells and the pins of 1,674 nets. The whole block
was then routed again from no wires (10 threads, at most 30 rounds):

::

  rounds 0-8:  23117  5126  4400  783  535  510  500  472  453
  rounds 9-29: 404  320  113  32  16  16  10  10  11  11  10  10  8  8  8  8  8  8  7  7  6

Six violations were left, metal spacing and shorts on M2 and M3 where
nets meet an SRAM edge or the power rails beside the bank row (x = 199 to
204 um) and the steering table's macro. On its own extraction the stage
read:

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (before)
     - run A
   * - setup at SS
     - -25.7 ps
     - -35.2 ps (``in_data[112]`` into its input register)
   * - hold at FF
     - +4.5 ps (func)
     - -29.0 ps, TNS -692.9 ps
   * - clock pins over 55 ps at TT
     - 361
     - 8
   * - pins over the slew or capacitance limit
     - 220
     - 107

Its hold miss is bank 0's write-data registers into the SRAMs of half 1,
whose clock pins arrive at 231.3 ps at FF against 150.5 ps at the
registers. The repair had been made on the third pass's wires, and the
whole-block route then changed every wire, the clock nets included, so what
the repair balanced did not hold. This is why the ECO routes only what it
changed (run B).

The run's database was lost: the script ``flow/eco.tcl`` was edited while
the run was in its route, and OpenROAD read the rest of the file after the
route from the edited text (``invalid command name "stage,"`` at a line
past the end of the original file), so make deleted the database that the
stage had written. No script is edited under a running stage since.

ECO run B: only the changed nets routed again
---------------------------------------------

The same repair, then only the 2,024 nets with new pins or on a new, moved
or resized cell lose their wires, and the detailed router (5 threads, at
most 30 rounds) routes them with every other wire of the third pass kept.

Its route, rounds 0 to 29 (5 threads):

::

  18043  1760  1330  634  549  525  521  489  436  436  318  93  20  19  18
  18  7  8  6  6  6  4  4  4  4  4  4  4  4  4

Four violations were left, on three nets. Its own extraction read setup
-42.3 ps at SS (the spatial DFT's ``level2_phase_q`` into
``unit3_real_high_q``), hold -37.2 ps at FF (TNS -1,198.6 ps), 13 clock pins
over 55 ps at TT and 73 pins over the slew or capacitance limit. Routing
only the changed nets did not keep the repair's view either. The worst hold
path is again bank 0's write data into an SRAM of half 1, whose clock pin
now arrives at 238.3 ps at FF against 190.5 ps on the third pass: its tap
``clktap_136`` drives 13 loads and 68.7 fF instead of 11 and 45.0 fF, since
two of the ECO's new leaf copies hang on it, one of them 39 um away, and
the SRAM's own leaf buffer ``clkleaf_90`` reads 93.9 ps at FF against
44.5 ps with the same load and the same extracted net. The repair had been
made on placement estimates of the changed clock nets.

Two steps (59a68bd)
-------------------

So the ECO is now two stages. ``12_eco_clock`` makes the clock changes and
routes the nets that they change. ``12_eco`` then repairs slew, hold and
setup on the extracted wires of that route, with the tree's cells held in
place, and routes only what it changes. ``12_eco_check`` routes again the
nets at any violation that the bounded route left, with every other wire
kept.

The clock step (``12_eco_clock``, flow of 59a68bd) took 24 clock drivers
up a size and cut six leaves, which changed 70 cells and the pins of 25
nets. The router took 148 nets again (10 threads) and ended clean:

::

  1619  150  95  11  2  2  0

On its own extraction: 2 clock pins over 55 ps at TT (361 before), setup
-25.7 ps at SS and hold -10.7 ps at FF (TNS -30.7 ps), 247 pins over the
slew or capacitance limit (220 before).

The repair step (``12_eco``) then changed 980 cells and the pins of 1,635
nets and routed 1,925 nets again. Its route stopped in its third round:

::

  [ERROR DRT-1231] Pin u_beam_buffer.even_data\[157\]$_DFF_P_/SE does not have access point

A router session on run B's routed database had stopped the same way, at
``u_spatial_dft.unit6_difference_q[1]``'s scan enable pin, whether the
nets at the remaining violations lost their wires or none did; that
register had not moved. The clock step's database held stored pin access
under four indices. With the stored access cleared before the route
(4241878, removed again in 775565b since it did not help), the repair step
stopped again at the same pin, in the same round. The cause was not found. So the repair step stays out of the chain
(``make partition-eco-repair``), and ``12_eco_check`` and ``13_final`` now
come from the clock step (540f470). ``12_eco_check`` routes nothing (an
earlier version routed the nets at the remaining violations again and met
the same stop).

Sign-off of the clock step's database
-------------------------------------

One whole ``signoff run`` on ``13_final`` of a build folder of its own
(flow of 4241878 with the clock step's database copied in; no synthesis
netlist there, so size, equiv and gatesim could not run) gave:

- routing, DRC, LVS and clocks pass (they failed only on pending rows that
  no longer had anything to hold);
- slack open: setup -25.7 ps at SS (7 endpoints, the relay's
  ``middle_tag`` registers through their own load-enable loop), hold
  -10.7 ps at FF (7 endpoints in the functional mode and 29 in the shift
  mode, bank 2's write data into its SRAM), -3.2 ps at TT, and -4.3 to
  -5.9 ps in the shift mode at SS and TT (table write data from its port);
- electrical open: 247 pins over the 320 ps slew limit at SS, 101 at TT and
  FF, worst 673.7 ps at ``_76038_/B``;
- the tree over its 7,183 sinks: mean 266.0 ps and spread 42.7 ps at SS,
  206.3 and 37.5 ps at TT, 174.4 and 35.8 ps at FF, port registers within
  12.4 ps of their mean; the plan's 240 ps and 40 ps are missed at SS;
- power 89.5 mW, IR drop passes.

The same database from the committed chain (540f470), judged by one
whole ``signoff run --record`` on c9456fa (SIGNOFF OPEN, 26 checks passed,
698 s at ``-j 10``):

::

  SIGNOFF OPEN beam_partition (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail setup/func/SS: -0.025667 ns (at least 0), u_stream_relay.middle_tag[12]$_SDFFE_PN0P_/QN to u_stream_relay.middle_tag[12]$_SDFFE_PN0P_/D; 7 of 15478 endpoints
  fail hold/func/FF: -0.010713 ns (at least 0), u_beam_buffer.gen_half[0].gen_bank[2].u_sram.wdata[34]$_DFF_P_/QN to u_beam_buffer.gen_half[0].gen_bank[2].u_sram.u_macro/wd_in[34]
  fail slew/func/SS: 247 pins over; worst _76038_/B 0.6737 ns (at most 0.32), _76034_/A 0.6734 ns (at most 0.32)
  drop/VDD 0.62529 % (at most 1); drop/VSS 0.71143 % (at most 1)
  figures: synth_cells=44423 die_area_um2=19917 cell_area_um2=6667 wire_length_um=4.9717e+05 power_mw=89.475

Its figures went into runs/signoff.csv. The layout picture of this final
database is runs/beam_partition_eco_clock_routed.png, written by
``flow/image.tcl`` (cells, macros and routing, no tracks) from ``13_final``
and scaled to 40% with ImageMagick (``convert -resize 40%``).

.. image:: beam_partition_eco_clock_routed.png
   :width: 720 Every slack, power and drop figure
rests on the typical-only SRAM model and is an estimate.

A third try of the repair step, uncommitted on 52887e6 in a build folder of
its own, computed every instance's pin access with ``pin_access`` after
clearing the stored access and ran ``detailed_route -no_pin_access``. It
stopped in the same round at the same pin (``u_beam_buffer.even_data[157]``,
an SDFHx1 at (136.6, 21.1) um in a row of wire buffers, on a scan enable net
of 66 pins, not moved by the ECO), so the router's own pin access step is
not what fails.

What is left
------------

- Slack and slew: the repair step that is meant for them cannot route.
  Finding why the router loses a pin's access on a database that an ECO
  route wrote is the next step; a fresh database (DEF of the ECO's
  placement read into a new database, routed from its global route) would
  avoid the stored state altogether, at the cost of a whole-block route.
- The tree's sizing floor and span belong in the tree stage; the trial at
  the global route above did not yet show how without costing setup.
