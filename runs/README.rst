Runs
====

One row for each run that decided something. Timing is at SS (0.63 V,
100 C) with 5% OCV, 10% on the typical-only SRAMs, 30 ps setup uncertainty,
scan flops and clock gates in, and ideal clocks, so every slack here is an
estimate before clock tree synthesis. Overflow and DRC counts need global and
detailed routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - first synthesis, L = 6 to 10
     - partition
     - fc7d4d1
     - synthesis
     - 
     - 
     - not run
     - not run
     - not run
     - 43,151 to 47,762
     - First synthesis and the beam lane count
   * - first placement, L = 8
     - partition
     - fc7d4d1
     - detailed placement
     - -61.4
     - -7,694
     - not run
     - not run
     - not run
     - 51,168
     - Partition placement at 943 ps
   * - L = 6, slice select from its skid flag
     - partition
     - 7ec8f1f
     - detailed placement
     - -25.6
     - -257.5
     - not run
     - not run
     - not run
     - 49,995
     - Partition placement at 943 ps
   * - ready budgets 400 / 700 ps
     - partition
     - 7ec8f1f with the budgets of bc3a3c9
     - detailed placement
     - -21.3
     - -54.3
     - not run
     - not run
     - not run
     - 49,998
     - Partition placement at 943 ps
   * - drop markers, floorplan at 53% with halos
     - partition
     - c20128f
     - detailed placement
     - +21.2
     - 0
     - not run
     - not run
     - not run
     - 49,420
     - Partition placement at 943 ps
   * - first top placement
     - top
     - 028169a
     - detailed placement
     - -212.8
     - -5,509
     - not run
     - not run
     - not run
     - 22,321
     - Top placement at 943 ps
   * - top on the partition of c20128f
     - top
     - c20128f
     - detailed placement
     - -194.6
     - -4,253
     - not run
     - not run
     - not run
     - 22,337
     - Top placement at 943 ps
