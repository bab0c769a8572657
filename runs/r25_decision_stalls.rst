r25: register access across a core reset, completions with dec_ready low, STATUS during initialization and held two-granule pairs
=================================================================================================================================

Four faults of the release 2.0 RTL, each seen at the ports of ``jersey_ocu``
with legal input and each now a case of the cases testbench that failed on
the release 2.0 RTL (commit a8aaf70) and passes on the mended one. The mends
change the top and the hazard partition; the bank's RTL is unchanged and its
layout is byte for byte that of release 2.0. Every level of both revisions was
laid out again and signed off.

Register port across a core reset
---------------------------------

The port's acknowledge synchronizer was reset by ``reg_rst_n`` alone. An
acknowledge that the core raised just before ``rst_n`` fell, or the power-up
value of the core's acknowledge flop before ``clk`` first ran, still reached
the port, which raised ``reg_ack`` during the reset and returned the read data
from before it (COMMANDS read 5 instead of 0) or lost a write (CONTROL read 1
after a write of 0). The port now keeps a ``reg_clk`` copy of the core reset,
asserted with ``rst_n`` and released two ``reg_clk`` edges after it, which
holds the synchronizer in reset and masks its output (commit 425bf56). The
access then waits and is performed again against reset values.

Cases ``reg_write_across_reset`` and ``reg_read_across_reset`` assert
``rst_n`` at every ``clk`` edge of an access, from the rise of ``reg_req`` to
the rise of ``reg_ack``, for 60, 11, 5 and 4 cycles. ``power_up_status_read``
(seeds 1 to 4) and ``power_up_control_write`` (seeds 1 to 8) start the flops
at random values and raise the access before ``clk`` runs. On the release
2.0 RTL, 18 of the 20 runs first added for the four faults failed, each on its
own fault. The two that passed are power-up writes, which fail only when the
acknowledge flop starts at 1 (6 of its 8 seeds).

.. code-block:: text

    before: BENCH FAIL case=reg_write_across_reset cycle=8863: ... reg_ack rose at 11078.370 ns while rst_n was low
    after:  PASS case=reg_write_across_reset    5.6 s

STATUS during initialization
----------------------------

``idle`` did not include ``init_done``, so STATUS read 0x2 during the 264
cycles of initialization. It does now (commit 7c47bef). Case
``status_during_init`` reads STATUS for 200 cycles after 24 core resets of 4
to 11 cycles.

Completions while ``dec_ready`` is low
---------------------------------------

Every retire and release decision took one of six decision places before
the walk or result processing could go on. A back end that held ``dec_ready``
low until its pieces were completed stopped the walk, then the completion
checks, and after 18 completions (6 places, 8 walk places, 4 queue places)
``cpl_ready`` stayed low for good. A random back end with a queue of one piece
hung in every seed of 1 to 16.

The decision queue now has 20 places, and the scheduler keeps at most 13
commands under way to their first decisions, counted from the issue until the
decision transfers. Release and retire decisions take a place only while more
than 13 are free; otherwise the piece is pushed on a release or a retire stack
and the decision is sent once places are free (design plan, Decision places;
commits 64dccb7 and 2820f9c). The window and queue depth were chosen by the
bench's rate runs. With 12 places and a window of 8, or 16 and 12, the
read-then-write run fell from 3.739 to 4.105 and 4.046 cycles a command,
which points at releases and retires deferred while ``dec_ready`` was high
(not counted). With 16 and 8, 18 and 11, 20 and 12 or 24 and 12 every rate
was that of release 2.0, and a window of 6 held commands of ``every_set`` one
edge beyond their expected decision.

The cases ``decision_stall_completions``, ``decision_stall_releases``,
``decision_stall_back_end`` (seeds 1 to 8), ``decision_stall_commands`` and
``decision_queue_drain`` hold ``dec_ready`` low with completions, releases and
a command stream pending. Both checkers of the cases testbench had to be made
exact for many completed pieces that await their retire (commits 4a39298 and
d53ceab), since deferral keeps such pieces for longer. The message model now
proves, at its small size, that completions are taken while ``dec_ready`` is
low and that every piece retires; without the deferral it deadlocks
(``messages_defer``).

Held pairs of two-granule pieces
--------------------------------

A write or trim over two granules followed by a write of the same blocks ran
at 4.66 cycles a command. The walk set the rate: a pair took four walk steps of
two cycles (the first piece's head, waiter and end steps and the second
piece's head), exactly the 4.0 allowed, and steps lost to results on the same
macro or the decision output pushed it over. The end step was folded into the
last waiter step, and the head step frees the record (commit 65605fd). A walk
step now goes ahead of a conflicting result unless it was granted in the cycle
before (commit 2e318ed). Two more attempts were measured and not kept: letting
a read and a write of one macro go together gave no gain (3.655 to 3.685
against 3.662 to 3.679 cycles), and dropping the rule that commands wait while
``cpl_ready`` is low gave 3.60 to 3.63 cycles a command but 3.85 to 3.91 a
completion and breaks a rule of the interface.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run, cycles a command and a completion
     - release 2.0 RTL
     - mended RTL
   * - ``held_pairs_rate`` (seeds 1 to 5)
     - 4.659 to 4.669, 4.670 to 4.679
     - 3.672 to 3.691, 3.679 to 3.698
   * - ``held_reads_rate`` (seeds 1 to 5)
     - 4.641 to 4.675, 4.653 to 4.684
     - 3.646 to 3.679, 3.654 to 3.687
   * - bench ``workload``
     - 2.877, 2.878
     - 2.788, 2.788
   * - bench ``one_bank``, pairs and plain
     - 3.301, 3.011
     - 3.305, 3.016
   * - bench ``read_write``
     - 3.739, 3.738
     - 3.442, 3.438

Layout
------

The bank was laid out again from its sources on this machine and its GDS is
byte for byte that of release 2.0 (SHA-256 f446498916948b3b...). The hazard
partition and the top were laid out again on the unchanged floorplans. The top
holds 15,583 synthesized cells, 2,754 more than in release 2.0, most of them
the 14 added places of the decision queue.

Whole sign-off runs: ``make signoff CPUS=7-14 SIGNOFF_FLAGS="--record -j 12"``
on the tree of commit ece4ea7, in the build folder of this work, with the
layouts already built from the same inputs. It wrote ``runs/signoff.csv``.
An earlier whole run without the extra benches failed the mutant and record
checks only (below).

.. code-block:: text

    SIGNOFF PASS ocu_index_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ocu_hazard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jersey_ocu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ocu_index_bank-zero_fill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jersey_ocu-zero_fill: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

GDS SHA-256: bank f446498916948b3b... (as release 2.0), hazard partition
5b16e76768a0f9a8..., top d78a42612d8bde53..., zero-fill bank
1171315796ae4c76... (as release 2.0), zero-fill top 868f4a6434da7a7b....
Both hand-offs were collected and checked. The zero-fill top keeps the base
top's figures but power (161.7 mW) and the mutant draw, which catches 90% and
90% (83.3% and 80% by the top-level bench alone).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - bank
     - hazard partition
     - top
     - zero-fill bank
   * - setup at SS, hold at FF
     - +0.75, +3.46 ps
     - +9.82, +7.16 ps
     - +65.8, +11.4 ps
     - +3.16, +3.36 ps
   * - static drop, worst rail
     - 0.60% (VSS)
     - 0.53% (VDD)
     - 1.18% (VDD)
     - 0.59% (VSS)
   * - power
     - 29.7 mW
     - 36.6 mW
     - 161.9 mW
     - 29.7 mW
   * - cells synthesized, placed
     - 13,629, 18,398
     - 12,839, 15,975
     - 15,583, 20,617
     - 13,627, 18,499
   * - mutants caught, all and control (own bench alone)
     - 96.7%, 85% (86.7%, 65%)
     - 86.7%, 90% (83.3%, 90%)
     - 90%, 90% (83.3%, 80%)
     - 96.7%, 85% (83.3%, 65%)

The zero-fill ECO on the unchanged bank repeats release 2.0's: 101 cells
added, 12 moved, 0 removed, 91 resized and 436 nets rerouted, and the routed
zero-fill bank is equivalent to its patched RTL (``make eco-equivalence``,
EQUIVALENT, the proof of the first whole run, which is redone only when
its inputs change). The zero-fill top is the base top with the revised bank.

The project's own checks passed on both revisions:

.. code-block:: text

    flat func slow: setup WNS 43.39 TNS 0.00, hold WNS 34.67 TNS 0.00
    flat func fast: setup WNS 296.72 TNS 0.00, hold WNS 8.34 TNS 0.00
    all flops: 27746, insertion mean 474.5 min 441.9 max 497.7 ps, skew 55.8 ps   (slow)
    all flops: 27746, insertion mean 280.6 min 260.0 max 301.7 ps, skew 41.7 ps   (fast)
    jersey_ocu flat: 110184 cells (SLVT 0, LVT 20038, RVT 90146, SRAM 0, macros 28), SLVT 0.0%
    PASS scan ocu_index_bank / ocu_hazard / jersey_ocu
    rtl: RESET PASS; final: RESET PASS
    zero-fill, flat func slow: setup WNS 26.82, hold WNS 34.67; fast: hold WNS 8.01

The first whole run (before the extra benches) failed at the top, the bank and
the zero-fill levels on ``mutants`` (25 of 30 caught at the top, the
first-decision window's return and one shift of the decision queue alive; 13
of 20 in the bank's control draw) and on ``record``, and the scan check failed
on the hazard partition and the top: synthesis now maps the decision
register's retire bit with a reset term under a gated clock, so it keeps its
shifted value through a reset. That flop joined the check's data flops beside
a valid flag (commit 0e0e211). Directed cases reaching the new logic and the
bank's unit testbench were then added as extra benches (commits 8da9281,
0ad08ef, a2d1089, ece4ea7).

What this run does not show
---------------------------

* This is not a release run. At a release the mutant check counts the
  top-level bench alone, by which every level but the bank catches 83.3% of
  the draw of all modules and both banks 65% of their control draw.
* Survivors remain in every draw (Jersey-OCU design plan, Mutant survivors).
* The runs used the build folder of this work, not a clean checkout; the bank
  was rebuilt from its sources on this machine with the same GDS as release
  2.0.
* DRC ran at the default draw only.
* The message model proves liveness only at its small size; its large runs
  were cut to three slots to finish within five minutes (Protocol models).
* Held pairs measure 3.67 cycles a command in the cases testbench only; the
  sign-off bench has no such run.
