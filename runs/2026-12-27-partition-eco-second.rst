Partition, fourth pass: the ECO's second round
==============================================

The fourth pass (runs/2026-12-27-partition-fourth-pass.rst, RTL of 6ff6e1d)
failed sign-off in three checks, each on wires that the first ECO round's
incremental route had laid: setup at eight relay inputs, one clock leaf's
slew, and signal slew on two nets. A new stage, ``12_eco_second``
(flow/eco_second.tcl), works on the first round's own routed database and
extraction, and ``12_eco_check`` may now swap a hold cell. Synthesis to the
first round are unchanged and were not run again. Four threads, the
detailed route ten, pinned.

What the routed wires of ``12_eco`` showed (OpenSTA on the flow's own
extraction, read in a scratch session):

* Clock leaf ``clkleaf_37`` (BUFx12): 14 of its 20 registers lie within 14 um
  east of the driver, six (``tbl_rdata``) 23 um west of it. Four sizes up
  had not moved the far pins' slew (77.4 ps at TT in sign-off), since the
  wire, not the driver, sets it.
* ``place5560`` (BUFx10, 86 loads over 17 x 24 um) switched in 30 ps at its
  output, and its far loads saw 342 ps at SS. The route had laid the net over
  25 um of M2, 51 of M3, 19 of M4 and 5 of M5, with 87 VIA12 and 170 VIA23.
  The scan-enable net behind ``load_slew10818`` (54 loads in a 41 um column,
  65 um of wire, 113 VIA23) was the same. The resistance of the tree sets
  these slews, so a larger driver does not mend them.
* The relay inputs: port, a hold cell that the first round added (HB3xp67,
  at 17 um from the port), the earlier hold buffer (BUFx3, 25 um south), the
  input buffer and the register, each placed where the crowded west edge had
  room. The hold cell drove 10.8 fF and took 167.6 ps at SS; hold from the
  port through it read +100.4 ps at FF in the shift mode. A swap of that cell
  alone, judged with the timer: HB3xp67 in SLVT +46.1 ps setup and +81.7 ps
  hold at FF; HB1xp67 in LVT +51.3 and +70.9 (another footprint, so a new
  route).

The second round therefore cuts each clock leaf over 60 ps at TT at its
widest gap (flow/clock_slew.tcl, the tree stage's own cut) and splits each
signal net of four loads or more with a load over 288 ps at SS (10% under
the kit's limit) into groups of at most 16 loads within 12 um, each group
but the one nearest the driver behind a BUFx4f at its centre. The nets whose
pins changed take new names, so that they get placement estimates and not
their old SPEF. Hold is repaired in both modes and the changed nets alone
are routed again. The check stage's threshold-voltage swap may now take a
hold cell faster where hold through it stays at least 10 ps at every corner
with the shift mode's input minimum in force.

.. list-table::
   :header-rows: 1

   * - step (the flow's own extraction unless marked)
     - setup WNS at SS (ps)
     - hold at FF (ps)
     - clock pins over 60 ps at TT
     - signal pins over a slew or capacitance limit
   * - ``12_eco`` as routed
     - -46.5
     - +6.6
     - 6
     - 145
   * - after the cut and the splits (estimates on the changed nets)
     - -46.5
     - +6.6
     - 0
     - 0
   * - after hold repair (one buffer)
     - -43.5
     - +6.6
     - 0
     - 0
   * - ``12_eco_second`` routed again (80 nets, 0 violations after the
       router's rounds, 33.5 min)
     - -48.8
     - +6.6
     - 0
     - 0
   * - ``12_eco_check`` after 13 swaps
     - +12.5
     - +3.1 (both modes)
     -
     -

The cut made two leaves of 6 and 14 registers. The splits put 64 buffers on
seven nets (38 to 86 loads each).

Runs of this stage:

* The first run stopped after its route with ``invalid command name
  "_case_analysis"``: flow/eco_second.tcl had been edited while OpenROAD was
  still reading it, and make deleted its database. Its own extraction read
  the same clock and slew figures as above. A stage script is not edited
  while it runs.
* The second run (62407d8) completed, and ``signoff run --record`` on it gave
  SIGNOFF FAIL: its slack, clocks and electrical checks passed with nothing
  left under their pending rows, but every check that reads the netlist
  stopped at Yosys's ``Cannot add cell `\net10784_split1' because a signal
  with the same name was already created``, and 64 split nets read as having
  no parasitics. A split buffer and its net had the same name; the net now
  takes the suffix ``_y`` (325aea4), and the third run gave the same figures
  as the second.

The third run, judged by ``signoff run --record`` on b0017fb (after the
three pending rows that no longer failed were removed): SIGNOFF PASS, 28
checks passed. Setup +12.5 ps at SS and hold +3.0 ps at FF, both modes;
clock slew 58.0 ps at TT on its worst pin against 60; no pin over the slew
or capacitance limit; power 90.32 mW at TT on the workload and IR drop
0.554% (estimates, on the typical-only SRAM model); clock latency 267.3 ps
and skew 70.1 ps at SS, port registers within 15.1 ps; DRC and LVS pass;
coverage 99.75% of lines and 99.70% of branches, mutants 29 of 30 and 19
of 20.

.. image:: beam_partition_eco_second_routed.png
   :width: 720

The signed-off partition (``13_final``, drawn by flow/image.tcl at 0.2 um a
pixel instead of its 0.1).
