r02: first placement of the partitions
======================================

Both partitions were taken through floorplan, scan swap, stitching and global
placement at 8 ways, and timed at SS with ideal clocks, 5% derate and 40 ps
uncertainty.

The first bank run, on an earlier revision of the bank RTL and an earlier pin
placement, missed by 48.65 ps (TNS -623 ps). Its path reports were not kept,
so the cause was not diagnosed from them. The run after both had changed gave
-5.42 ps (TNS -14.92 ps), within the trial's bound of about -60 ps. The hazard
partition met at +44.85 ps on its first run.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ocu_index_bank WNS / TNS
     - -48.65 / -623 ps
     - -5.42 / -14.92 ps
   * - ocu_hazard WNS / TNS
     - +44.85 / 0 ps
     -

The placed bank netlist was proved equal to its RTL with scan outputs taken
off and ``scan_en`` held low. Hold was not read in these runs.

The flow's checks were tried once each on a planted fault in a scratch copy of
the bank: an unconnected supply, a constraint that matches nothing, an
unconstrained endpoint and two overlapping macros. Each stopped the stage with
its own message. These faults are not kept as automated tests.
