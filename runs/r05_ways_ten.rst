r05: every level placed at ten ways
===================================

With ``WAYS`` set to 10 (r01), ``make trial`` rebuilt every level from the
committed files: synthesis, floorplan, scan swap, stitching, global placement
with setup repair, and the partitions' timing views, one corner a session.
Timing is at SS with ideal clocks, 5% derate, 40 ps uncertainty, scan flops and
clock gates in place.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline um
     - Utilization
     - Cells placed (taps)
     - WNS / TNS ps
     - Hold ps
   * - ocu_index_bank
     - 167.184 x 98.280
     - 53%
     - 10,379 (2,614)
     - +56.51 / 0
     - +17.64
   * - ocu_hazard
     - 58.320 x 208.440
     - 55%
     - 14,116 (2,005)
     - +63.02 / 0
     - +10.49
   * - jersey_ocu
     - 432.000 x 216.000
     - 86% with partitions
     - 15,290 (6,616)
     - +85.96 / 0
     - +32.82

The bank's five macros stand in two facing pairs and one macro facing a
channel of its own, with channels of 27.81 um. Its worst setup path is now an
output port (``res_slot``, registered, against the partition port budget of
1,000 ps), not the compare loop. Chains: two of 1,164 flops in each bank, two
of 1,873 and 1,872 in the hazard partition, and 3,373 (core) and 47
(reg_clk) at the top.

The die is 432 by 216 um, the west column 10.8 um, the channels between
partitions 11.664 um and the spine 11.88 um. Synthesis counts were 9,200
(bank), 12,783 (hazard) and 12,799 (top), 62,382 in all with four banks;
placed, 70,922 without taps.

Not checked in this run: clock trees, hold with a built tree, routing, IR drop
and equivalence of the hazard partition and the top.
