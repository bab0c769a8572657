r01: first synthesis and the sizing parameter
=============================================

Each level was synthesized at the slow corner (RVT and LVT libraries, SS,
0.63 V) with scan-ready flops and clock gating, at 1.25 ns. The bank was
synthesized at 6, 8 and 10 ways; the hazard partition and the top do not
depend on ``WAYS`` beyond a few bits of the occupancy field and were run once.
The tree was that of commit 08d2fa3 with ``WAYS`` edited in scratch copies.

.. list-table::
   :header-rows: 1

   * - Level
     - 6 ways
     - 8 ways
     - 10 ways
   * - ocu_index_bank, cells (registers)
     - 5,671 (1,560)
     - 7,436 (1,944)
     - 9,200 (2,328)
   * - ocu_hazard
     - 12,868 (3,745)
     - 12,868 (3,745)
     - 12,868 (3,745)
   * - jersey_ocu, partitions as boxes
     - 12,194 (3,296)
     - 12,194 (3,296)
     - 12,194 (3,296)
   * - full count, four banks
     - 47,746
     - 54,806
     - 61,862

Synthesis reported the bank at 6 ways 12.6 ps short of 1.25 ns by its own
estimate (before any layout repair), and met at 8 ways (+33.3 ps) and 10 ways
(+18.0 ps). Ten ways come nearest the 112,000 cells of the requirements and
were chosen, which makes 28 SRAMs in place of 24.

No configuration comes near the estimate. The bank's registers (the captured
row, two bypass rows and the pipeline stages) and its compare are all that the
function needs; the requirements' estimate of 20,000 cells a bank is about
twice what it synthesizes to. Nothing was padded.
