r04: throughput in the testbench
================================

The first full testbench run on the integrated RTL passed ten of its twelve
runs. Two failed:

* read-then-write (seed 3), on a read held by a write whose completion had
  been accepted 17 cycles before the read. The bench had assumed that a
  completed piece stops counting within 16 cycles. The interface manual leaves
  the outcome free until the piece's retire decision, which came 32 cycles
  after the read. The bench was wrong and now follows the manual.
* one-bank throughput, at 4.024 cycles a command against 4.0.

A monitor bound into a scratch copy counted bank starts and the reasons why an
allowed start went unused:

.. list-table::
   :header-rows: 1

   * - Figure
     - one bank, seed 2
     - read then write, seed 3, before
     - after
   * - cycles a command
     - 4.025
     - 4.081
     - 3.886
   * - bank starts a command (insert, remove, replay)
     - 1, 1, 0.013
     - replay 0.240
     - replay 0.224
   * - bank busy
     - 100%
     - 39 to 42%
     - 41 to 43%
   * - completion to retire, mean
     - 21.7 cycles
     - 37.4
     - 31.0

In the one-bank run the bank starts in every second cycle and no allowed start
is lost, so the rate is two cycles for each start: 2 x 2.013 = 4.026. The
replays are second waiters on one blocker, which the folded replay cannot
carry. This is the architecture's limit and stays listed as a miss.

Read-then-write was not limited by the bank. The decision credit loop is five
cycles and had four credits, and the scheduler's extra refusal of a start three
cycles after another pinned each bank to one parity. Both stalled the walk,
which then filled its reservations and held completions back. Six decision
credits and a refusal only after two such gaps took the run from 4.081 to
3.886 (mean over eight seeds 4.078 to 3.937) and the workload from 3.70 to
3.49. One-bank stayed at 4.015 to 4.028.
