r22: removes without a row write-back, the fourth architecture for the one-bank rate
===================================================================================

Every transaction of the first design read the whole row of its set and wrote
it back, because an insert aged every entry and a remove cleared its valid bit
and closed its rank gap. One-bank traffic therefore used four macro cycles a
command and its completion, and the top sat on its goal of 4.0 (4.028 with
overlapping pairs, 3.998 to 4.003 plain, ``r21_clean_run``). Here the valid
bits move out of the macros into flops beside them, 256 sets of ``WAYS`` bits a
bank (``ocu_bank_valid_array``). A remove reads its row and clears one valid
bit, a replay only reads, and only an insert writes its row, with the ranks of
its valid entries renumbered 1 to n. The insert's write moved from five to
three cycles after its read, so a lookup misses only the update of a
transaction from two cycles earlier, whose merged row it takes from the bypass,
and the start rule is two rules: no start at a set in the cycle after a start
at the same set, and none three cycles after an insert at the bank.

Order of work
-------------

The plan and interface were changed first (2176cd0) and reviewed against the
requirements by concrete cases before any model or RTL existed (design review,
Removes without a row write-back, W1 to W21). The review found the valid bits
read a cycle too early (W1), an update register that a start to another set
overwrote (W2), and, by stepping the rules, 3.43 to 3.52 cycles a command
where the plan counted three (W20). The plan answered all three before the RTL
(3b86040): the bits are read with the row in t + 3, every update travels in the
merged-row registers, and the insert writes at t + 5 with no rule keeping
inserts apart, which stepped at 3.00. The RTL was then written on a branch.
The pipeline model was brought to the plan in parallel with the RTL and
finished after it (see Protocol models below).

Commands wait for completions
-----------------------------

The first RTL met the one-bank figures at once (3.232 with pairs, 2.999 plain),
but read then write fell from 3.899 to 4.394 cycles a command and the workload
from 3.494 to 3.812. The bank was not at fault: with the first design's start
rule forced onto the new bank, the figures came back to those of the first
design (3.929 and 3.568), and a model of every set's row checked beside each
compare found no difference over whole runs. The cause was in the hazard
partition, which is unchanged. With commands entering at the new rate, pieces
outstanding in read then write rose from 12 to 22 to between 87 and 354. Each
completion needs a record cycle for its check, the checks lost those cycles to
the denser stream of results and to the walks, and the median time from a
completion to its remove request grew from 8 to 396 cycles. Held pieces then
piled up behind slow removes (5,009 of 8,000 held at first against 4,081), and
every extra hold cost a walk and a replay.

A command now waits while ``cpl_ready`` is low, that is while the completion
queue of the hazard partition is full. Limits on the result credits left to
commands, or a command every second cycle, did not restore read then write
(4.12 to 5.41) or cost the one-bank rate (3.88); a wait on any completion in
flight gave 5.40. The wait on a full queue gave the figures below, and costs
the one-bank runs with pairs about 0.07 cycles a command.

Figures
-------

Bench figures are from the project's simulator on the branch (RTL 609b986,
and the same figures on bc81067 with the registered read below), seeds 1 to 8
where a range is given; the first design's are from the same testbench on the
frozen RTL. Layout figures are from ``make trial`` at 189c10c.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - frozen RTL
     - removes without write-back
   * - one bank, overlapping pairs, cycles a command
     - 4.015 to 4.028
     - 3.287 to 3.305 (a completion 3.288 to 3.304; zero-fill revision 3.282 to 3.311)
   * - one bank, plain, cycles a command
     - 3.998 to 4.003
     - 3.008 to 3.015 (a completion 3.008 to 3.015; zero-fill revision the same)
   * - read then write, cycles a command
     - 3.899 to 3.989
     - 3.714 to 3.759
   * - workload, cycles a command, seed 1
     - 3.494
     - 2.877 (zero-fill revision 2.863)
   * - decision latency, uncontended, cycles
     - 12
     - 12
   * - commands to one bank at edges 0, 3 and 4, edges to each decision (cases testbench)
     - 12, 12, 15
     - 12, 13, 13
   * - twelve bench runs of both revisions, the cases testbench and its traces
     - pass
     - pass
   * - synthesized cells: bank, hazard, top, all
     - 9,084; 12,727; 12,643; 61,706
     - 13,634; 12,727; 12,869; 80,132
   * - bank flops and clock gates, synthesized
     - 2,356 and 16
     - 4,927 and 528
   * - bank outline at 52%
     - 167.616 x 98.280 um (16,473 um2)
     - 180.576 x 104.760 um (18,917 um2)
   * - hazard outline at 54%
     - 58.320 x 208.440 um (12,156 um2)
     - 54.864 x 221.400 um (12,147 um2)
   * - top die at 2:1
     - 434.160 x 217.080 um (94,247 um2)
     - 457.920 x 228.960 um (104,845 um2)
   * - placed setup at SS, bank, hazard, top
     - +66.2, +54.7, +26.5 ps
     - +60.1, +56.9, -4.2 ps

Setup is the placement stage's worst slack at the slow corner with scan flops,
clock gates, derates and uncertainty. The bank's worst path runs from a
captured macro word through the compare into the rank bits of a merged row
(``captured_word[90]`` to ``merged_pair_q[26]``), the renumbering that the
review asked to budget (W17), and the valid read follows at +65.4 ps. The
hazard's is an input port (``hres_kind[0]``), and the top's the command input
(``cmd_valid`` through the slot count to ``u_command_input.ready_q``), the
same path as in the first design (+26.5 ps there) and within 5% of the
period. The command loop from the skid buffer through the scheduler is at
+48.6 ps; at a bank height of 103.68 um, with a spine of 10.8 um, it had
missed by 279 ps (see Floorplan).

The one-bank runs with pairs stay 0.25 above the plain ones. A pair's second
piece is at the set of the first, so it may not start in the cycle after it,
and that cycle is lost when no remove waits; the remaining 0.07 is the wait for
completions. Replays are 30 in 8,000 commands, so second waiters cost almost
nothing here.

The bank at global route
------------------------

The decision rests on placement, but the bank was also taken through its clock
tree and global route to see what placement hides. The first RTL placed at
+66.8 ps and then missed setup by 225 ps at global route, with 2,453 tracks
of overflow after the router's passes (20 for the first design). The worst
path ran from a valid flop, whose clock behind its gate arrived 230 ps late on
long gated nets, through the 256-way read select and the count into
``valid_count``; the next ran from the result register's set through the
per-set enables to the sets' clock gates (-132 ps). The placer had spread the
valid flops over all three channels, so their select lines, gated clocks and
enables crossed the rows below the macros, where the congestion lay.

Two changes followed. In the RTL (bc81067), the flops are read in the macro
read cycle and the bits registered, with the updates of the transactions three
and four cycles ahead taken from the merged-row register and a new write
register, and the flops are written from that register a cycle after the
result, each set's enable one gate from two one-hot halves of its number. In
the floorplan (73eb675), the flops, their read select and their clock and
enable gates form a placement group in a region along the east edge. Four
tries were needed there. The scan swap creates new flops, which left the
group: a group of the flops alone was emptied (-702 ps), and one that also
held the read select and the gates kept those in the region while the flops
stayed in the middle (-261 ps, 346,819 tracks over). The scan swap now keeps
a flop in its group. A region over the whole east channel then pushed the
fifth macro's own capture and compare out of it (-254 ps, 74,384 tracks
over). The region that stands is sized from the group's cell area at the
placement density, 20.3 um along the east edge: placement +65.3 ps, global
route -121 ps before repair and +1.5 ps after it (an input port path), with
79 tracks of overflow left. At the final bank height the same bank gives
-13.6 ps after repair at global route, from a bypass select through the
compare to the forward offset of the result, with 152 tracks left; that is
for the closure to take up.

.. list-table:: Bank, slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - placed setup
     - global route setup after repair
     - overflow left, tracks
   * - first RTL, no region
     - +66.8 ps
     - -224.8 ps
     - 2,453
   * - registered read, no region
     - +85.2 ps
     - -435.0 ps
     - not read
   * - registered read, group of the flops alone, emptied by the scan swap
     - +59.8 ps
     - -701.8 ps
     - not read
   * - registered read, group without its flops after the scan swap
     - +51.0 ps
     - -260.6 ps
     - 346,819
   * - registered read, region of the whole channel
     - -40.4 ps
     - -254.0 ps
     - 74,384
   * - registered read, sized region
     - +65.3 ps
     - +1.5 ps
     - 79
   * - the same at the final height of 104.76 um (``make trial`` at 189c10c)
     - +60.1 ps
     - -13.6 ps
     - 152

Floorplan
---------

The bank's width follows from its cell area at 52% as before, and its height
from the hazard partition's port window, the one free choice of the
floorplan. With the old window of 40 um the banks stood 98.28 um tall and
193.5 um wide, and the 2:1 die came out 486.0 x 243.0 um with a north strip
35 um deep. A bank height must keep the top's M8 tie straps at the same
heights in both bank orientations: 105.3 um failed the abstract's strap
check, and 103.68 um passed it but left a spine of 10.8 um on the 2.16 um
grid, where the top's placement spilled the nearly-full map into the channels
and the north strip and the command loop missed by 279 ps. With the bank's
tie straps moved from 3.24 to 3.78 um (their edges still midway between
rails) and a window of 53.5 um, the banks are 104.76 um tall and 180.576 um
wide, the spine is 11.88 um, and the die 457.92 x 228.96 um, with channels of
11.664 um, a west column of 13.392 um (at least 11 um, which its supply
straps need) and a north strip of 7.56 um. The hazard partition is 221.40 um
tall to match. The bump tables of both revisions were written again from the
placed top.

Protocol models
---------------

The pipeline model was brought to the first changed plan while the RTL was
written (78f8430 to 94c203f), then to the answered plan (7b340db to 8283c96)
and to the registered valid read (aa9370d to 63195c9), each time after the
RTL. It was not finished before the RTL, as the order of work asked. The
model found no design error in its last form; on the first plan it found the
same contradiction in the valid read cycle as the review (W1), and it showed
that its earlier form could never start inserts in consecutive cycles, which
a command queue of two now allows. Every real run passes (the longest,
``pipeline_list`` at 8 ways, 9,871,319 states in 156 s on 8 threads), and
every weakened variant is caught: no write gap after an insert, no same-set
rule, no bypass from t - 2, one merged-row register, no bypass at the valid
read from t - 3 or from the write register, and no renumbering (rank
overflow), besides the older ones. The message model was not run again,
since it did not change. The counterexamples are written as port-level cases
in ``tests/cases/release2``, which the cases testbench plays, each against
the decisions it states and through the reference model; one of them,
``valid_read_cycle``, was given three more rounds, because its first rounds
did not start the write at the distances from the remove that it aimed at.

Decision
--------

Adopted. Every condition holds: one bank with pairs and plain at most 3.8 on
every seed in both revisions (3.311 and 3.015 at worst), read then write and
the workload better than before, the uncontended decision still 12 edges, the
bank at 13,634 synthesized cells against 20,000, and placed setup at SS within
5% of the period at every level (+60.1, +56.9 and -4.2 ps). The decision was
first taken on the RTL of 609b986 at placement; the registered valid read
and the floorplan changes that the global route asked for kept every
condition. The die-area goals of the bank and the top hold the first
design's outlines and are listed in signoff/pending with the new figures; the
hazard partition's stays within its goal.

Not done here: the clock tree, routing and sign-off of every level but the
bank's global route, and the zero-fill ECO on the new base, which the closure
takes up. The models followed the RTL instead of preceding it. The cases
testbench bounds the latency only for commands with nothing else in flight,
one of 3,000 in its random part; the others are reported (15 and 17 edges at
most with completions or commands to their banks nearby).
