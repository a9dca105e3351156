Top, global route on the signed-off partition's views
=====================================================

The partition's views (abstract LEF with pin openings, Liberty at SS, FF
and TT, each in a session of its own) were written by ``make top-abstract``
from the signed-off partition's ``13_final`` (flow of 03212bd), and the top
was built on them by ``make THREADS=4 top-route-hold`` in the checkout's
build folder (flow of 7ed2598; the top's own flow files are those of
9fa50eb and earlier). The top's synthesis netlist was unchanged (its
stamp holds only the RTL, the script and the kit); every stage from the
synthesis check on ran again, since the views changed. Every figure here
is OpenSTA's on the global route's wires or on placement estimates, with
the partitions' views, and is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - notes
   * - ``3_power``
     - 617 s
     - 
     - 
   * - ``10_timing``
     - 183 s
     - -37.0 ps (placement estimate)
     - TNS -1,325.4 ps
   * - ``12_global_route``, first route
     - 
     - -332.2 ps
     - hold -13.9 ps at SS; 8 overflowing gcells
   * - ``12_global_route``, after its repair
     - 2,483 s
     - -129.6 ps
     - TNS -45,785.7 ps, hold +8.3 ps at SS, 9 overflowing gcells;
       403 cells resized (263 of them a threshold-voltage swap), 85 hold
       cells

The stage's interface table (``12_global_route.interfaces.txt``) has one
class below zero:

::

  samples in                    110.7  rx7_data[116] -> sample_data[1460]$_DFF_P_/D
  samples to partitions         348.6  sample_first[4]$_SDFF_PN0_/QN -> u_part_c2_p0/in_first
  partition to partition        381.6  u_part_c1_p0/out_data[34] -> u_part_c1_p1/relay_in_data[34]
  streams to joins               88.0  u_part_c2_p1/out_valid -> u_join_c2.half1_data[127]$_DFF_P_/D
  fronthaul out                 116.3  fh1_data[121]$_DFF_P_/QN -> fh1_data[121]
  fronthaul ready              -129.6  fh1_ready -> u_join_c1.half0_data[31]$_DFF_P_/D
  configuration out             217.8  u_symbol_timing.g_column[1].symbol_q[5]$_DFF_P_/QN -> u_part_c0_p1/cfg_symbol[5]
  tables out                    176.4  ... -> u_part_c0_p1/tbl_wdata[7]

The worst path (T1): ``fh1_ready`` enters at 425 ps after the reference
of 703.3 ps, passes two port buffers and four gates, and an AOI21x1 drives
31.2 fF at 237.9 ps of slew into the enable tree's root buffer
``join1_enable_847_root`` (BUFx16f, 128.7 ps with that input slew), whose
leaves reach ``u_join_c1.half0_data[31]``. That register is clocked at
620.1 ps, 83.2 ps before the reference, so the path loses 83 ps to the
join's early clock and about 130 ps to the weak driver of the root net.
The mean clock arrivals at this stage are 653.5 ps on ``clk_core``
(target 595 ps) and 551.0 ps on ``clk_ctrl`` (target 420 ps).

Root source nets opened (flow of this record's commit)
------------------------------------------------------

The AOI21x1's output net (``_10284_``, two pins) is held dont-touch:
``flow/top/join_enables.py`` marks each tree's source net with the tree
unless a register drives it, and places the root buffer at the centre of
its leaves, away from the enable logic. The global route stage opened only
the root buffers' output nets to the setup repair. It now opens the root
buffers' input nets as well (64 nets in all), and holds them again after
the repair. ``make THREADS=4 top-global-route`` ran the stage again on the
same ``11_scan_hold`` database:

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS after the repair
     - TNS
     - hold at SS
     - overflowing gcells
   * - root output nets open (flow of 7ed2598)
     - -129.6 ps
     - -45,785.7 ps
     - +8.3 ps
     - 9
   * - root input nets open too
     - -117.9 ps
     - -38,638.0 ps
     - +9.0 ps
     - 8

The worst path is the same and the AOI21x1 is unchanged: it now drives
28.5 fF at 219.6 ps of slew (59.1 ps), and the root buffer takes 124.1 ps.
AOI21x1 is the largest AOI21 of the kit, so no sizing can mend it, and the
repair did not buffer the net. The cause is the root buffer's place; the
fix belongs in ``join_enables.py`` (a root, or a first buffer, at the
enable logic's output), which means running the top again from its global
placement (about 80 minutes to this stage), and was not run.
The join's register is still clocked 83.2 ps before the port
budget's reference.

Against the fifth pass's top flow on the second pass's views (-74.0 ps at
the same stage, runs/2026-12-25-top-global-route.rst), this reads worse on
the same class. Not run: the top's hold stage at FF on the global route
(``12_route_hold``; started on the first run and stopped by its process
id when the global route stage was changed), the detailed route (about
2.8 h, not started), sign-off, and flat timing on the new
partition.
