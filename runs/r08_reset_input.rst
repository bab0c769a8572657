r08: the partitions' reset input
================================

With the partitions' own reset synchronizers of r07, the next routed bank
(layout E of r06) missed setup by 166.3 ps (TNS -2,662 ps) on one kind of
path:

.. code-block:: text

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint:   u_reset_sync.stage (recovery check against core_clk)
     1000.00  input external delay
       ...    hold3627 .. hold3630 (BUFx2), input1713 (BUFx3)
   1417.74    data arrival time

The reset input still carried the partition port budget (1,000 ps outside,
0 ps minimum), so the synchronizer's asynchronous pins were timed as data.
Removal at FF asked for four hold buffers on the input, and recovery at SS
then failed by their delay.

The reset input now has the treatment of the top's resets: a one-cycle
maximum delay with ``-ignore_clock_latency`` and no removal check, each with
its reason, and the sign-off configurations name it as a reset crossing. It
is left out of the port budget.

Every level was placed again from a clean checkout of commit 62c3317:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells synthesized (registers)
     - Cells placed (taps)
     - WNS / TNS ps
     - Hold ps
   * - ocu_index_bank
     - 9,181 (2,329)
     - 10,128 (2,614)
     - +80.36 / 0
     - +17.19
   * - ocu_hazard
     - 12,727 (3,735)
     - 13,975 (2,005)
     - +54.73 / 0
     - +11.55
   * - jersey_ocu
     - 12,640 (3,424)
     - 15,106 (6,616)
     - +19.00 / 0
     - +31.96

The early sign-off checks (constraints, exceptions, taps) pass at every
level. The routed bank and hazard partition have not been rebuilt with this
change; the top's setup margin fell from +85.96 ps (r05) to +19.00 ps, which
was not diagnosed in this run.
