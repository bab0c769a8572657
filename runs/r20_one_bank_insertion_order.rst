r20: insertion order and a write queue in the index bank, a third architecture for the one-bank rate
=====================================================================================================

The top misses its goal of 4.0 cycles a command and a completion when all
traffic falls in one bank (4.028 and 4.027 with overlapping pairs), and plain
one-bank traffic without overlaps sits on the limit (3.998 to 4.003 over
seeds 1 to 8, ``r18_freeze_run`` and the bench run ``one_bank_plain`` added
since). The two earlier architectures were a scheduler fix (``r04_throughput``)
and bank followers (``r12_one_bank_headroom``, refined in
``r17_one_bank_third``). This third one cuts the macros that each update
touches, as the macro-cycle arithmetic of the Bank timing section asks.

Architecture
------------

Each bank start today reads and writes back every macro of the set, because
an insert ages every entry and a remove closes the rank gap. Here an entry
carries a 6-bit insertion order instead of its rank, so an insert writes back
only the word of its way and a remove only the word it clears, and neither
touches the others. A remove that needs no folded replay reads and writes
only the macro that the slot record names (a word remove). Written words wait
in a write queue of 14 places per bank, each macro writing its oldest word in
a cycle in which it is not read, and a read takes a waiting word of its set and
macro at capture instead of the macro's output. The scheduler holds one place
credit per place, keeps five for inserts, renumbers a set whose orders reach
40 in a transaction of its own, and sends a remove as a whole-row remove when
it folds, when its set is flagged nearly full or when a whole-row read of its
set started at the bank in the six cycles before.

The changed plan and interface were reviewed independently of the change,
against the requirements, by concrete cases before any model or RTL existed
(design review, Insertion order and write queue, H1 to H18). Two findings were
serious: a set could stay flagged nearly full after word removes (H8), and
write-queue refusals could push an uncontended decision past 14 edges, which
the first plan had hidden behind a narrower interface statement (H9). The
plan answered both before the RTL was written (place credits with a reserve,
renumbering as a transaction of its own, the remove-kind rule), and the
interface's latency statement is unchanged.

The change was built on branches off the main line, and its RTL, plan and
models are kept here as ``r20_one_bank_insertion_order.patch``, written by
``git diff`` of rtl/, doc/plan.rst and doc/interface.rst between the main line
at 9936591 and the merged RTL branch at e346424, followed by that of model/,
mk/model.mk and doc/models.rst between the reviewed plan (58c009d) and the
models' branch (1508efb). It applies to the frozen RTL with
``git apply``; the design files of every level must then also list
``rtl/ocu_bank_write_queue.sv``. The main line keeps the frozen RTL.

Figures
-------

Bench figures are from the project's simulator on the branch's RTL (both
revisions), the main line's from the same testbench on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - main line (frozen RTL)
     - branch (insertion order)
   * - one bank, overlapping pairs, cycles a command, seeds 1 to 8
     - 4.015 to 4.028
     - 3.101 to 3.129 (zero-fill revision 3.111 to 3.127)
   * - one bank, plain, cycles a command, seeds 1 to 8, chained run
     - 3.998 to 4.003 (standalone runs)
     - 2.627 to 2.660 (zero-fill revision 2.620 to 2.652)
   * - read then write, cycles a command, seeds 1 to 8
     - 3.899 to 3.989
     - 3.762 to 3.791
   * - workload, cycles a command, seed 1
     - 3.494
     - 2.863
   * - decision latency, uncontended
     - 12 cycles
     - 12 cycles
   * - twelve bench runs, both revisions; trace check
     - pass; pass
     - pass; pass
   * - sign-off lock, design, bench, coverage, mutants of the top
     - pass
     - pass
   * - bank, synthesized cells / registers / cell area
     - 9,084 / 2,356 / 1,214 um2
     - 32,891 / 3,199 / 4,208 um2
   * - bank outline at the plan's 52% starting utilization
     - 167.616 x 98.280 um
     - 227.232 x 98.280 um
   * - bank setup at placement, SS with scan, clock gates, derates and uncertainty
     - +66.2 ps
     - +21.7 ps (a port path); +38.3 ps on the worst register path, the free-way pick
   * - scheduler alone, synthesized cells
     - 6,016
     - 12,303
   * - top die at 2:1 around the grown banks
     - 434.160 x 217.080 um, 94,247 um2
     - about 553 x 276 um, about 153,000 um2 (derived from the outline script, not laid out)

Protocol models
---------------

Both Murphi models were changed alongside the RTL, not before it as the order
of work asks, and were finished before the change was judged, to the plan as
the review left it: the message model holds commands while the completion queue
is full, and the pipeline model has the write queue, word removes, orders,
place credits and renumbering transactions, at reduced sizes (6 ways, or 4 in
the filled-set and waiter-list runs, queues of 4 to 6 places with a reserve
of 2). Every real run passed, the longest in about 100 s on 8 threads
(pipeline model, 4,532,857 states). Every weakened variant was caught but
one: a queue without replacement of a waiting word of the same set and macro
is never reached at these sizes, since the pick spreads words over the
macros, and that variant stays in the model's make file as a listed miss. The
first plan's remove rule failed the new check that a set has room once its
traffic stops (review H8), and the plan's rule passes it. Not modelled: that
a command with nothing waiting is refused at most once, the reserve of five
at full size, reset and the register port.

Every one-bank figure is under the adoption bar of 3.9 on every seed, read
then write and the workload are better than on the main line, and the
uncontended decision stays at 12 cycles.

Decision
--------

Not adopted in this form. The write queue's selects, 14 places of 128 bits
at each macro's capture and data pins, make the bank's logic 3.5 times that of
the frozen bank, and at the requirements' starting utilization of 52% the bank
grows from 167.616 um to 227.232 um in width. The top, which the requirements
keep at 2:1, would then grow from 94,247 um2 to about 153,000 um2, 62% more,
for the rate goal alone, and every level's floorplan, grid and bump plan would
be derived again. The main line keeps the frozen RTL, and the goal rows stay
pending with this attempt's figures.

The arithmetic that limits it: the bank needs one read of the whole row a
command for inserts and words of single macros for removes, so its macro
ports allow about 1.6 cycles a command; what holds it is the place budget, 14
places each held eight cycles or more, 2.43 cycles a command by the plan's
count, and the queue that buys those places is the cost. A queue of fewer places per macro, each macro with
its own short queue and its own credits, would shrink the selects by about
the number of macros, but needs the insert's macro to be chosen where the
scheduler can count it, which the plan does not yet give.

Not done: the layouts of the branch beyond the bank's placement trial, and
the bench cases that the model work asked for (a read in a word's write cycle,
a long-waiting word at capture, a stream of inserts into one set that needs
the command hold).
