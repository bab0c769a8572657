r17: the third one-bank attempt, followers ahead of removes
===========================================================

The one-bank runs miss their goal of 4.0 cycles a command and a completion at
4.028 and 4.027 (``r04_throughput``, and every whole run since). The first
attempt was the scheduler fix of ``r04_throughput``; the second, bank
followers that share one read and write-back with the transaction to the same
set started two cycles before, reached 3.709 on the branch ``onebank`` and was
not adopted after two serious review findings (``r12_one_bank_headroom``,
design review F1 and F2). This third attempt answers those findings on the
same branch and is a refinement of the second, not a new architecture.

What changed on the branch
--------------------------

Commits c9e33d2 to 340d15f of the branch ``onebank``, on top of the followers
of ``r12_one_bank_headroom``:

* Plan and pipeline model first: a command that would follow its blocker in
  one of its banks goes ahead of the remove and replay heads, and each head
  can be passed once. The interface's decision bound is restated as 14 edges
  when at most one transaction started in the piece's banks in the three
  cycles before it and 16 edges otherwise, with room in the completion queue
  as a condition (F1).
* RTL: only ``rtl/ocu_scheduler.sv``. The scheduler knows one cycle ahead
  that the head follows and steers the spine's select from that flop, since
  a same-cycle decision sent the follower out with the remove's set and broke
  the bank's assertion that a macro is never read and written in one cycle.
  Two assertions state the guarantee and its price: a held piece whose
  blocker started with no remove or replay waiting starts two cycles after
  it whenever it can, and a remove that holds a result credit starts within
  eight cycles.
* Testbench: a new forward case, a remove behind a chain of followers to its
  own set; the one-bank run with second waiters in eight phases; the latency
  run with four starts to one bank on consecutive edges.

Figures
-------

All from the testbench and the models on the branch, at 340d15f. The
bank's and top's layouts were not rebuilt; only the scheduler was
synthesized alone (6,402 cells, +7 ps with 100 ps port delays).

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - main (no followers)
     - second attempt
     - third attempt
   * - one bank, cycles a command and a completion, seed 2
     - 4.028, 4.027
     - 3.709, 3.709
     - 3.333, 3.333
   * - one bank, cycles a command, seeds 1 to 8
     - 4.015 to 4.028
     - 3.704 to 3.731
     - 3.328 to 3.353
   * - read then write, cycles a command, seeds 1 to 8
     - 3.899 (seed 3)
     - 3.742 to 3.791
     - 3.752 to 3.843
   * - workload, cycles a command
     -
     - 3.040
     - 3.058
   * - decision latency, uncontended / after three starts to the bank
     - 12 cycles
     - 12 / 15 cycles
     - 12 / 15 cycles (bound 14 / 16)
   * - sign-off bench, mutants, coverage of lines / branches
     -
     -
     - 16 of 16; 90% (27 of 30); 99.8% / 99.7%

Both protocol models passed every run with every weakened variant caught.

Review
------

The changed plan, the interface and the branch's runs were reviewed
independently of the change, against the requirements and the changed plan.
The earlier findings F1 to F3 are answered in the text. The review's new findings
(design review, Followers ahead of removes, G1 to G4):

* G1, serious: one-bank traffic without overlaps has no blocker to follow,
  so every command still costs an insert and a remove, four macro cycles.
  The review added a bench run of plain one-bank writes to distinct ranges
  (``one_bank_plain``), which gave 3.999 to 4.004 cycles a command over seeds
  1 to 8 and failed the interface's 4.0 on seven of them. The goal's run has
  overlapping pairs, which followers serve; the interface promises the rate
  for any traffic in one bank, and the branch narrowed that promise.
* G2, minor: the 14-edge bound has no spare edge at its worst case.
* G3, minor: the scheduler rule that a command cannot take a bank that a
  waiting remove or replay needs is stated only by an RTL assertion (a
  seven-cycle wait), not in the plan.
* G4, minor: a sentence of the interface on removal priority contradicts the
  new order.

Notes of the review: the plan counts 13 edges for the uncontended decision
where the bench counts 12 cycles, and the plan does not state that the
follow decision is taken a cycle ahead.

Decision
--------

Not adopted. The goal rows would pass with margin on their own traffic, but
the unit would then miss the interface's rate on plain one-bank traffic, at
3.999 to 4.004, which the requirements hold it to just as much, and the
change would move the top's RTL after freeze for a gain that the arithmetic
caps. The main line keeps the frozen RTL, and the goals row stays pending
with its best figure, 4.028 and 4.027.

The arithmetic that limits it: a bank starts at most one read-modify-write
every second cycle, and each start reads and writes back every macro of the
bank, two macro cycles. A command in one bank is an insert, and its
completion a remove, so one command a cycle per four cycles fills the bank
exactly, and every replay for a second waiter goes above 4.0. Followers
fold the waiter's read into its blocker's, which helps only where commands
overlap; a remove that reads and writes only the macro of its slot (the
other architecture named for this goal) would let removes to different
macros share their cycles, so that plain traffic would need less than four
macro cycles a command, but it needs a write mask per macro, the slot
record's macro index in the completion, and the scheduler arbitrating per
macro, and was not attempted.

Not done: the layouts of the branch, and the bench run ``one_bank_plain`` on
main (the review's patch was not kept).
