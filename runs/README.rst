Runs
====

One row a run that decided something. Slacks are setup at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks, scan flops, clock gates, 5% derate and
40 ps uncertainty, as the placement stage reports them. Hold is the placement
stage's worst hold slack with ideal clocks. No run has reached global or
detailed routing yet, so overflow and router DRC counts are not available.

.. list-table::
   :header-rows: 1
   :widths: 16 13 10 9 9 9 9 9 16

   * - Run
     - Level
     - Stage
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area, cells
   * - ``r01_sizing``
     - all, 6/8/10 ways
     - synthesis
     - 
     - 
     - 
     - n/a
     - n/a
     - 47,746 / 54,806 / 62,382 cells
   * - ``r02_partitions``
     - ocu_index_bank, 8 ways
     - placement
     - -48.65, then -5.42
     - -623, then -14.92
     - not read
     - n/a
     - n/a
     - 134.352 x 98.280 um, 52.0%
   * - ``r02_partitions``
     - ocu_hazard
     - placement
     - +44.85
     - 0
     - not read
     - n/a
     - n/a
     - 58.320 x 208.440 um, 53.8%
   * - ``r03_top``
     - jersey_ocu, 8 ways
     - placement
     - -223.6, then +49.15
     - 0 after repair
     - +7.37
     - n/a
     - n/a
     - 429.840 x 214.920 um
   * - ``r04_throughput``
     - testbench
     - simulation
     - 
     - 
     - 
     - 
     - 
     - workload 3.70 to 3.49 cycles a command
   * - ``r05_ways_ten``
     - ocu_index_bank, 10 ways
     - placement
     - +56.51
     - 0
     - +17.64
     - n/a
     - n/a
     - 167.184 x 98.280 um, 53%, 10,379 cells
   * - ``r05_ways_ten``
     - ocu_hazard
     - placement
     - +63.02
     - 0
     - +10.49
     - n/a
     - n/a
     - 58.320 x 208.440 um, 55%, 14,116 cells
   * - ``r05_ways_ten``
     - jersey_ocu, 10 ways
     - placement
     - +85.96
     - 0
     - +32.82
     - n/a
     - n/a
     - 432.000 x 216.000 um, 15,290 cells
