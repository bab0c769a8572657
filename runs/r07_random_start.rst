r07: gate simulation from random starts
=======================================

The whole sign-off run of the routed bank (r06) failed its gate simulations
on the synthesized and the final netlist alike, in the random and all-ones
starts only. The first failure of each run came at the first clock edge:

.. code-block:: text

   [1000] %Error: ocu_scheduler.sv:209: Assertion failed in
          jersey_ocu_tb.dut.u_scheduler.credit_range: 'assert' failed.

Two causes were found. The bench held both resets low from time zero, which
makes no falling edge, so the top's reset synchronizers (asynchronous assert)
kept their random start value until the first clock edge, and the assertions
sampled random state at that edge. Each partition also registered its reset
input in a plain flop, which held its random start value for one cycle, so
the partitions' assertions fired at the first edge even once the top's
synchronizers had reset.

The bench now drives both resets high for 1 ps and then low, and each
partition passes its reset input through an ``ocu_reset_sync`` of its own,
which asserts at once and releases on a clock edge, two cycles after the
top's. The ready and valid outputs were already gated by the top's
asynchronously asserted reset, so nothing changes at the ports.

.. list-table::
   :header-rows: 1

   * - Run, Verilator start state
     - Before
     - After
   * - core_reset, workload, errors, holds; random start (two seeds)
     - assertion at the first edge
     - BENCH PASS
   * - all twelve runs, zero start
     - pass
     - pass

These were checked in Verilator with ``+verilator+rand+reset+1`` and ``+2``
on the RTL. The sign-off command's own gate simulations have not been run
again on the new netlists. The bank placed again with the new reset at
+58.65 ps, two chains of 1,164 and 1,163 flops (the two synchronizer flops
stay out of the chains), and its scan shift check and early checks pass.

One start state still fails. A sweep of three random seeds over all twelve
runs (``+verilator+rand+reset+2``, seeds 3, 11 and 12) failed every run of
seed 12 at the first edge, on ``no_access_in_sweep`` in the bank. There the
top's synchronizer starts at 0, so the reset it drives into the partitions
never falls, and each partition's own synchronizer keeps its random 1 until
the first clock edge, where the assertions sample it. The whole sign-off run
of layout D (r06) failed its seed-3 gate simulation the same way, on
``a_credit_bound`` in the hazard partition. In hardware the reset acts on its
level and this cannot occur; in the simulation only the assertions inside the
partitions see it.

The assertions inside the partitions now sample on the falling clock edge, so
their first check comes after the first rising edge, which resets each
partition's synchronizer whatever its start value. All twelve runs then pass
from the all-ones start and from random starts with seeds 3, 11, 12, 13, 14
and 21 in Verilator. The sign-off command's gate simulations have not been
run again.

