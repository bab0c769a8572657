r12: one-bank rate with followers
=================================

The one-bank run missed its goal at 4.015 to 4.028 cycles a command over
seeds 1 to 8 (``r04_throughput``). A bank started at most every second cycle,
each start read all five macros and wrote them all back, and an insert and a
remove per command filled every macro cycle. A replay for a second waiter on
one blocker cost two more cycles. The scheduler could not help, because no
allowed start went unused.

Every read takes the whole row, since an insert and a folded replay need every
way of the set, and the ranks change in most words of the row on every insert.
A write mask per macro would therefore save little, so the fix cuts whole
macro cycles instead. The held piece of the one-bank run has the range of its
blocker and falls in its set. A transaction to the set started two cycles
before now follows it. It takes that row from the bypass and reads no macro,
and its write-back replaces the earlier one, so a blocker and its waiter cost
one read and one write-back together. The bank writes back three cycles after
the read, straight from ``merged_q``, so a read can find at most one unwritten
update of its set and the select stays 3:1. Starts to other sets may come in
consecutive cycles, and a replay costs one macro cycle. The start rule and
the macro arithmetic stand in the plan (Jersey-OCU design plan, Start rule
and Macro cycles).

Two things failed on the way. With the new start rule alone, read-then-write
fell to 4.403 cycles a command and the workload to 3.749. The unit took
commands faster than the hazard checked completions (280 commands and 156
completions in the first 1,000 cycles), the mean occupancy rose from 18 to 259
pieces, the waiter lists and walks grew, and nearly-full holds stalled the
command stream for 14,931 cycles. A command now waits while the completion
queue is full, four completions waiting. Holding commands already at two or
three waiting completions gave the one-bank run 4.182 and 3.825 cycles a
command, and at one the workload run failed at 4.127. The pipeline model
holds commands in the same way, and its deadlock check passes with it. Then a mutant that keeps
every completion check out of a cycle with a result (``check_fits`` stuck at
0) survived, because it slows only read-then-write (4.372) and the testbench
failed only the workload run above 4 cycles. The testbench now holds all three
rate runs to the interface's 4.0.

In the one-bank run (seed 2) the bank started 16,298 transactions for 8,000
commands, 298 of them replays. 2,273 of the 4,000 held pieces followed their
blocker, and the macros were busy in 27,752 of 30,760 cycles, 3.47 macro
cycles a command against 4.03 before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - before (main at 556f9d0)
     - after
   * - one bank, cycles a command, seed 2
     - 4.028
     - 3.709
   * - one bank, cycles a completion, seed 2
     - 4.027
     - 3.709
   * - one bank, cycles a command, seeds 1 to 8
     - 4.015 to 4.028
     - 3.704 to 3.731
   * - read then write, cycles a command and a completion, seed 3
     - 3.899, 3.903
     - 3.791, 3.788
   * - read then write, cycles a command, seeds 1 to 8
     - 3.899 to 3.989
     - 3.742 to 3.791
   * - workload, cycles a command and a completion
     - 3.494, 3.494
     - 3.040, 3.040
   * - decision latency, uncontended
     - 12 cycles
     - 12 cycles
   * - bank cells at synthesis (registers)
     - 9,084 (2,356)
     - 8,400 (2,316)
   * - bank cells placed, without taps
     - 10,279
     - 9,677
   * - bank outline from the floorplan
     - 167.616 x 98.280 um
     - 166.320 x 98.280 um
   * - worst setup slack at placement (output port)
     - +57.75 ps
     - +57.20 ps
   * - worst register-to-register slack at placement
     - +83.86 ps
     - +62.21 ps
   * - worst slack into the merged-row registers
     - +160.82 ps
     - +77.56 ps
   * - worst slack into the macro pins
     - +427.64 ps
     - +353.32 ps

The bank shrinks by 684 cells at synthesis. The write select between two
merged rows, the third source of the slot matches and the valid count, and
the set registers of the two write stages are gone. The bank still compares
three sets, now for the bypass select, the read and the write-back. At placement the worst path of the bank is
still a registered output port. The worst register-to-register path is now
the bank loop itself, 21.65 ps tighter than before:

.. code-block:: text

    Startpoint: u_pipeline.g_merged[1].merged_pair_q[67]$_DFF_P_
    Endpoint: u_pipeline.res_fwd_offset[4]$_DFF_P_
     119.54  119.54 v u_pipeline.g_merged[1].merged_pair_q[67]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      82.47  202.01 v _09918_/Y (OA332x1_ASAP7_75t_L)
     ...
          62.21   slack (MET)

The logic of the loop is unchanged (the same 3:1 select from per-way flops,
compare and merge). The change adds to ``merged_q`` only a direct load to the
macro data pins through one AND gate, in place of the AND-OR with
``previous_q``. The compare is slower from every source, also from those that
the change does not touch: from the select flops to the results +83.86 ps
before and +66.51 ps after, from the captured row +126.96 ps and +95.03 ps.
The loss is therefore taken to come from a different mapping and placement
of the unchanged compare. Placement with 2 threads gave the same figures for
both versions, so no second sample was had. Timing is at SS with ideal clocks
and placement parasitics, from ``make place`` of both RTL versions with 4
threads.

The scheduler at the top now compares the set of each head against the last
two starts of each of its banks. Synthesized alone, with 100 ps port delays
chosen for the comparison, it grows from 5,982 to 6,384 cells and meets
1,250 ps by the synthesis estimate with 1 ps to spare (25 ps before), on a
path from the remove queue's head through the set compare and the issue to
a clock gate's enable. The top itself was not synthesized or placed.

The sign-off bench run passed 16 of 16 items (12 runs), the trace check
passed its four traced runs and tests, the reference model's tests passed,
and both Murphi models passed every run with every weakened variant caught.
The models' runs and the new variants are listed in the model notes
(Jersey-OCU protocol models). The reference model needed no change, since
the decisions at the ports are the same. Mutants were 90% of all and 85% of
control logic before the testbench change, and 90% and 90% after it, with
``check_fits`` caught by read-then-write:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 582 s
    all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The five survivors are the same as in the top's earlier mutant run: a constant in the spine's remove set select, the bank's reset
synchronizer, the register port's request, a bit of the bank's reset sweep
address and the record pipeline's background turn.

Coverage over the twelve runs is 99.8% of lines and 99.7% of branches. The
only code not reached is the bank's overflow flag, which an insert sets when
it finds no free way.

Beyond the sign-off runs, seeds 11 to 14 of the forward, holds, full set,
errors, core reset and stress runs passed, and workload seeds 2 to 4 gave
3.038 to 3.053 cycles a command.

Not done: the floorplan, clock tree, routing and sign-off of the changed bank
and of the top. The smaller bank changes the partition outline that the top
floorplan and the die are derived from, and the routed databases of
``r09_partitions_routed`` to ``r11_signoff`` no longer match this RTL.
Rule 1 of the start rule (no two starts to one set in consecutive cycles)
does not bind in the pipeline model and is checked only by assertions and
the testbench. Traffic in which no two neighbouring transactions of a bank
share a set still costs 4 macro cycles a command in one bank, so its rate in
one bank keeps no margin below 4.0.

Review and decision
-------------------

The changed plan went to a design review by a reviewer with no part in it,
given the requirements, the changed plan and the interface manual. It found
port collisions, the bypass, the fold and walk, full sets and resets sound,
and two serious faults:

* The first-decision bound of 14 edges breaks without contention. Four inserts
  to four sets of one bank on consecutive edges start at 2, 3 and 4, and the
  fourth is refused at 5, 6 and 7 by the write-backs of the first three, so
  its decision comes 16 edges after its command (15 with three commands). The
  old start rule never allowed consecutive starts. The hold on a full
  completion queue is also missing from the interface's conditions for the
  bound.
* The rate keeps no margin in traffic where a remove takes the slot in which
  the held piece could have followed its blocker (remove first by priority),
  so with any replay the one-bank rate goes above 4.0 again. A command that
  would follow needs priority over a remove in that slot, and the scheduler
  has to state the share of followers it guarantees.

The change is not adopted in this closure. Both faults need a further change
to the scheduler and the interface, and the change moves the bank outline from
167.616 to 166.320 um, so every level would have to be laid out, closed and
signed off again, the ECO base included. The attempt stays on the branch
``onebank`` of this repository (plan, models, RTL, testbench and this record),
and the one-bank rows stay listed with the base figure of 4.028 and 4.027.
