Jersey-OCU design review
========================

The plan was reviewed before any design work, against the requirements and the
plan alone, by working concrete cases through it. Its findings are R1 to R12.
A second reading of the plan against the requirements gave cases S1 to S6,
which the design answers with the retire decision, the walk queue, the saved
next pointer, the one-granule rule for folded replays and the nearly-full map. The fixes are
part of the design plan and the interface. A serious finding gives a wrong
decision, a hang, lost data or a missed target. A minor one is a corner case or
a thin margin.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A write's completion reads its empty waiter list and frees the slot
       while an overlapping read's lookup is still in flight. The read is then
       pushed onto a dead list and never released, or onto the slot's next
       owner.
     - serious
     - A completion moves the record to completing and keeps the slot. The
       list is walked after the remove result, and only then is the slot
       freed.
     - Message and pipeline models. Holds run, completion racing an
       overlapping lookup.
     - passed: models, holds and forward runs
   * - R2
     - An insert's row write and a later transaction's row read fall in one
       cycle on a single-port macro, and one access is lost.
     - serious
     - A bank starts nothing in the cycle after a start or in the write cycle
       of an earlier start.
     - Pipeline model. Bank assertion. One-bank throughput run, one set at
       spacings from 2 to 6.
     - passed: pipeline model, bank assertions in every run
   * - R3
     - A read right behind its covering write reads the write's record in the
       same cycle as the record is written, and is forwarded with a stale
       pointer.
     - serious
     - One record pipeline for all record and link accesses, with forwarding
       and a one-cycle stall on a macro conflict.
     - Pipeline model. Forwarding run, read right behind its covering write.
     - passed: pipeline model, forward run
   * - R4
     - A two-granule write is inserted in one bank and meets a full set in the
       other. A later read sees a half-inserted piece, and the retry is
       younger than that read.
     - serious
     - Inserts never meet a full set, through the nearly-full hold at the top.
     - Pipeline model with a set of ``WAYS`` entries. Full set run, one set
       filled from both granules of two-granule pieces.
     - passed: pipeline model, full set run
   * - R5
     - At 10 ways a 3-bit age rank wraps, so the oldest write looks youngest
       and a read is forwarded from stale data. Way numbers do not fit the
       record.
     - serious
     - Four rank bits at any ``WAYS``. The record keeps no way numbers, and
       entries are found by slot.
     - Full set run on a 10-way build, ten overlapping writes in one set.
     - passed: full set run at 10 ways
   * - R6
     - A duplicate completion frees a slot twice, a completion for a held
       piece frees it from a waiter list, and completions after a core reset
       act on stale records.
     - serious
     - Records swept to free after reset. A completion for a slot not decided
       is dropped and flagged.
     - Errors run. Reset runs with completions right after a core reset.
     - passed: errors and core reset runs
   * - R7
     - In the ECO revision a trim covers one granule of a two-granule read. A
       merge that knows only hold and forward passes zero-fill for live blocks
       or issues the read early.
     - serious
     - The merge treats forward and zero-fill alike, and the hazard partition
       treats zero-fill as final.
     - Forwarding run on the ECO revision, trim over one granule and over
       both. Message model of the zero-fill revision, with a merge that
       passes zero-fill beside a clear granule as a weakened variant.
     - passed: forward run on the RTL of the ECO revision, message model
       (variant caught, issued ahead of an older conflicting piece)
   * - R8
     - ``rst_n`` falls between edges and a flop-driven ready is still high at
       the next edge, so a command transfers and is lost.
     - minor
     - ``cmd_ready``, ``cpl_ready`` and ``dec_valid`` gated by the
       asynchronously asserted reset. Read data held in ``reg_clk`` flops.
     - Reset runs, each reset alone in mid-traffic and an access in the first
       cycle after it, with assertions on the transfers.
     - passed: reset runs
   * - R9
     - Two banks, two channels and the hazard partition need 424 um across a
       420 um die, leaving no room for the strips.
     - serious
     - The die is sized from the partitions, strips and channels.
     - Floorplan check in CI on the first placed top.
     - passed: floorplan check, r05_ways_ten
   * - R10
     - With the register port fields sampled by core flops, the 4 ns budgets
       leave unconstrained endpoints or a negative slack against a core edge.
     - serious
     - Port registered on ``reg_clk``. The core reads the held fields under a
       written maximum delay.
     - Sign-off timing and crossing checks on the top. Register runs at
       100 MHz, first access after each reset included.
     - passed: whole sign-off timing and crossing checks of the top in both
       modes, r11_signoff, the closure run and the freeze run
       (r18_freeze_run)
   * - R11
     - Alternating reads and writes of one range in one bank need two
       inserts, two removes and a replay, nine macro cycles per eight.
     - serious
     - Folded replay of the head waiter inside the remove.
     - One-bank throughput and read-then-write runs.
     - open: one bank 4.028 cycles, read then write 3.899 (r04_throughput);
       the followers of F1 reach 3.709 on their branch and are not adopted
       (r12_one_bank_headroom); followers ahead of removes reach 3.333 but
       leave plain one-bank traffic at 4.0 and are not adopted (G1,
       r17_one_bank_third)
   * - R12
     - The 60 ps SRAM clock advance shrinks to about 30 ps at FF, leaving about
       10 ps of hold on SRAM inputs.
     - minor
     - None to the plan. The tap is set from FF hold and SS setup together.
     - First clock-tree run record, hold at FF on the SRAM input pins.
       Sign-off hold at FF.
     - passed: hold at FF on every SRAM input pin of the routed partitions,
       worst 26.8 ps (bank) and 33.2 ps (hazard), with taps 42 to 72 ps ahead
       at SS, r09_partitions_routed and the closure run
   * - S1
     - The folded replay releases a two-granule waiter after checking only the
       granule of the bank that found it, while its other granule still
       conflicts.
     - serious
     - Fold results accepted for one-granule waiters only. Two-granule
       waiters are replayed to both banks by the walk.
     - Pipeline model. Holds run, two-granule waiter behind a one-granule
       blocker.
     - passed: pipeline model, holds run
   * - S2
     - A held read is released as a forward from a write whose completion the
       user has already sent, after the user has freed the write's buffer.
     - serious
     - Retire decision after all forwards from the piece. The buffer is kept
       until the retire and the forwarded reads' completions.
     - Message model. Forwarding run, release racing the write's completion.
     - passed: message model, forward run
   * - S3
     - The folded waiter is held again on a new blocker, which rewrites its
       link word, so the rest of the old blocker's list is lost and those
       waiters hang.
     - serious
     - The waiter's next pointer is read and kept before the fold result is
       acted on.
     - Pipeline model. Holds run, three waiters with the head held again.
     - passed: pipeline model, holds run
   * - S4
     - The walk waits for a replay credit, replays wait for result credits,
       and result credits wait for the walk to finish.
     - serious
     - Walk queue beside result processing, with its place reserved at the
       completion check.
     - Pipeline model, deadlock check. Holds run at full completion rate.
       Workload run.
     - passed: pipeline model, holds and workload runs
   * - S5
     - A set is flagged only at two or fewer free ways, but three inserts can
       reach it unseen by the last result. A set shown with three free ways
       then takes a fourth insert, which finds it full.
     - serious
     - Nearly full at three or fewer free ways.
     - Pipeline model. Full set run.
     - passed: pipeline model, full set run
   * - S6
     - More sets can be nearly full at once than the small table of flagged
       sets holds, so an unflagged full set takes an insert.
     - serious
     - One bit per set, 1,024 bits.
     - Full set run, many sets of one bank nearly full at once.
     - passed: full set run

Statuses are those of the testbench, the models and the placement runs at
commit e8e8aa1 (``WAYS`` = 10), brought up to date from the later runs named
in them.

Followers
---------

A change for the one-bank rate, in which a transaction to the set started two
cycles before takes that row from the bypass and shares its write-back, was
reviewed in the same way against the requirements, the changed plan and the
interface manual (run record ``r12_one_bank_headroom``). Port collisions, the
bypass of in-flight updates, the fold and the walk, full sets and resets in
mid-traffic were worked through and hold. The change is not adopted, so its
findings stand as the cases that it would have to pass.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 10 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Four inserts to four sets of one bank on consecutive edges start at 2,
       3 and 4; the fourth is refused at 5, 6 and 7 by their write-backs and
       starts at 8, so its decision comes 16 edges after its command, against
       14 without contention.
     - serious
     - Restate the bound with starts to one bank as contention, or keep
       starts to a bank apart as before.
     - latency case C0 to C3
     - not adopted
   * - F2
     - A remove takes the slot in which a held piece could follow its blocker,
       so the held piece reads the macros itself, the bank is full at 4.0
       cycles a command and any replay goes above it.
     - serious
     - A command that would follow goes ahead of a remove in that slot, and
       the plan states the share of followers that the scheduler keeps.
     - one-bank run with removes spaced by two
     - not adopted
   * - F3
     - The changed plan calls its 4.0 without followers "as before", where the
       run measured 4.028.
     - minor
     - Correct the sentence.
     - none
     - not adopted

Followers ahead of removes
--------------------------

The third change for the one-bank rate lets a command that would follow its
blocker go ahead of the remove and replay heads, each head passed once, and
restates the decision bound with starts to one bank as contention. It was
reviewed in the same way, independently of the change, against the
requirements, the changed plan, the interface manual and the branch's runs
(run record ``r17_one_bank_third``). F1 to F3 are answered in its text. The
change is not adopted, so these findings too stand as cases that it would
have to pass.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 10 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - Writes to distinct ranges of one bank, no two overlapping, have no
       blocker to follow: each command still costs an insert and a remove,
       four macro cycles, and the run gave 3.999 to 4.004 cycles a command
       over seeds 1 to 8, above the interface's 4.0 on seven.
     - serious
     - A remove that reads and writes only its slot's macro, with the
       scheduler arbitrating per macro, or a narrower interface promise,
       which the requirements do not allow.
     - one-bank run without overlaps (``one_bank_plain``, on the branch
       only)
     - not adopted
   * - G2
     - A first decision after at most one start to its bank in the three
       cycles before it can come exactly at the 14-edge bound, with no spare
       edge.
     - minor
     - State the bound with its worst case worked, or start fewer
       transactions in a row to one bank.
     - latency case C0 to C3
     - not adopted
   * - G3
     - A command may not take a bank that a waiting remove or replay needs;
       only an RTL assertion (a wait of at most seven cycles) states it.
     - minor
     - State the rule and its bound in the plan.
     - remove behind a follower chain
     - not adopted
   * - G4
     - A sentence of the interface on the priority of removes over commands
       no longer holds once a follower can pass a remove.
     - minor
     - Correct the sentence.
     - none
     - not adopted

Insertion order and write queue
-------------------------------

The third architecture of the index bank gives entries an insertion order in
place of an age rank, removes single words, queues every macro write in a
per-bank write queue that the capture bypasses, and starts transactions of
different sets in consecutive cycles. The changed plan and interface were
reviewed against the requirements by working concrete cases cycle by cycle,
before any model or RTL of the change existed. Cycles below are those in
which a transaction is visible at the bank inputs, and ``WAYS`` is 10. Rows
with severity none record a case that was worked and found sound. The change
was built on a branch and not adopted (run record
``r20_one_bank_insertion_order``), so these cases stand as cases that it
would have to pass; each status gives what ran on the branch. The plan
sections that the fixes name are those of the changed plan, which the run
record keeps with the change's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 10 8

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - An insert to set 5 at t and a remove in set 5 wanted at t + 1. The
       remove is refused by the same-set rule, starts at t + 2 and captures
       the insert's word from the queue at the end of t + 5. With different
       sets and the same macro 2, the insert reads every macro at the end of
       t + 2 and the word remove reads macro 2 at the end of t + 3. Reads
       never share a macro cycle and writes wait for a cycle without a read.
     - none
     - None.
     - Pipeline model, no macro read and written in one cycle. Bank
       assertion.
     - branch: bank assertion held in every bench run of both revisions, and
       the pipeline model passes; not adopted
   * - H2
     - A word remove of a way whose word still waits in the queue, because
       its macro has been read in every cycle since the insert. The remove
       reads the macro named by the record and takes the waiting word at the
       capture, so the partner way is kept. The remove cannot start before
       the insert's result has written ``macro0`` and ``macro1``.
     - none
     - None.
     - Pipeline model. Holds run with completions right after the first
       decision.
     - branch: holds run passes in both revisions; not adopted
   * - H3
     - Two updates to set 5 at t and t + 2. The second captures the first's
       word at the end of t + 5, one cycle after it entered the queue, so it
       sees the way taken and the new highest order. Order values stay
       unique.
     - none
     - None.
     - Pipeline model, unique orders in a set.
     - branch: distinct-order assertion held in every bench run; not adopted
   * - H4
     - Inserts to different sets at t and t + 1 pick the same macro, since
       the first word enters the queue on the edge that registers the
       second pick. That macro then needs two write cycles for the pair.
       Under light traffic every pick is a tie, so every entry lands in macro
       0, and a later burst of completions reads and writes macro 0 alone.
     - minor
     - Count the word in the compare stage in the pick, and rotate the tie
       instead of taking the lowest macro. Answered in the plan, Bank
       operation: the pick counts waiting words and the word in the compare
       stage, and ties go to a pointer that moves on with each insert.
     - Pipeline model. Per-macro word counts in the plain one-bank run.
     - branch: inserts spread within 5% over the five macros in a bank-level
       bench outside the repository; not adopted
   * - H5
     - A word for set 5 and macro 2 waits. A lookup of set 5 at t reads macro
       2 at the end of t + 2, and the word is written at the end of t + 3.
       If its place were released when the write is scheduled, at the end of
       t + 2, the capture at the end of t + 3 would take the stale macro
       output. A new word entering the place at the end of its write cycle
       keeps the place, which is sound.
     - minor
     - State that a place is freed at the end of its write cycle unless a
       new word entered it then, and that the capture matches it until then.
       Answered in the plan, Bank timing: the data pins take the word from
       its place, which is freed at the end of its write cycle and matched
       until then, and a replacing word keeps the place.
     - Pipeline model, every capture takes the newest word.
     - branch: newest-capture assertion held in every bench run; not adopted
   * - H6
     - Renumbering with a word remove of entry E in set 5 at t - 2, a
       renumbering insert at t and an insert at t + 2. The renumber sees E
       cleared, its words enter the queue at the end of t + 4, and the later
       insert captures them at the end of t + 5 and takes the next order.
       Two sets reaching the threshold together in one bank take five places
       each, and the second waits while fewer than five are free. One entry
       held through more than 60 inserts to its set keeps the lowest order
       across the renumbering, and no order goes above 63.
     - none
     - None.
     - Pipeline model, no order above 63. A bench case with one entry held
       through 200 inserts to its set.
     - passes on the branch and on main (``long_lived_entry``)
   * - H7
     - The nearly-full margin under the new start rule. After a counting
       result of a transaction at t, transactions to its set are kept out of
       t + 1 and out of adjacent cycles, so at most three inserts (t + 2,
       t + 4, t + 6) reach it unseen. The margin of 3 stands.
     - none
     - None.
     - Pipeline model. Full set run.
     - branch: full set run passes; not adopted
   * - H8
     - Set 5 holds six entries. An insert at 100 brings it to seven, and its
       result sets the bit at 105. Word removes picked before that start at
       102, 104 and 106 and leave four entries. Their results do not count,
       so the bit stays set with six free ways, and the command stream waits
       until one of the remaining four pieces completes, which the user may
       delay for long. The main line clears the bit at 107, from the first
       remove's result. The interface
       says the command waits only until completions have freed entries.
     - serious
     - Send a remove as a row remove also when a transaction to its set was
       visible at the bank in the six cycles before, so that every word
       remove is counted by any result that can set the bit. Adopted in the
       plan, Nearly-full rule, for whole-row reads of the set in the six
       cycles before, with the window derived from the map's write latency.
       The case's removes at 102, 104 and 106 become row removes and the
       bit clears at 107.
     - Pipeline model with word removes and the map. Full set run, three
       completions right after the insert that flags the set.
     - passes on the branch and on main (``full_set_drain``); the pipeline
       model fails the first plan's rule and passes the plan's
   * - H9
     - The write queue lets an uncontended command miss 14 edges. With
       ``wq_used`` seen two cycles late, word removes of macro 0 start at 0
       to 4 and inserts at 5, 6, 8, 9, 11 and 12. A command with nothing
       waiting ahead of it could start at 13. It is refused at 13 by the
       rule on row reads and at 14 with no free place, and starts at 15, 15
       edges after its command. Even with ``wq_used`` one cycle late, after
       word removes at 0 to 3, an insert at 4 and a renumbering insert at 5,
       a command that could start at 6 starts at 11 (18 edges). The
       interface excludes these cases through room in the write queue, which
       the testbench cannot see, so the promise of the requirements is
       narrowed.
     - serious
     - Have the bank report free places net of the words in its own
       pipeline, renumber in a transaction of its own, and state the
       condition of the bound in terms seen at the ports, with the worst
       wait derived. Answered in the plan, Place credits and Scheduler and
       queues: the scheduler holds 14 place credits a bank, spent at the
       start and returned when a write is selected, removes and
       renumberings leave five to inserts, renumbering is a transaction of
       its own that never takes a cycle a waiting command could use, and a
       command with nothing waiting is refused at most once, 14 edges. The
       interface's bound is back to its wording before the change.
     - Pipeline model, a command with nothing waiting refused at most once.
       Latency cases after a remove burst and after a renumbering insert.
     - passes on the branch: 12 edges after a remove burst
       (``latency_after_removes``); not adopted
   * - H10
     - A command with nothing waiting and room in the queue is refused at
       most once, which gives exactly 14 edges, as in G2. The interface's new
       condition that no completion waits is not defined at the ports.
     - minor
     - State the bound with its worst case, and the completion condition as
       completions transferred within a given number of edges. Answered in
       the plan, Place credits and Scheduler and queues: the worst case is a
       start to the bank in cycle 1, with no edge spare, and the completion
       hold acts exactly while ``cpl_ready`` is low, which the interface
       now states.
     - Latency case C0 to C3.
     - branch: latency run 12 cycles; not adopted
   * - H11
     - Rates. A remove needs six places and each word is counted for at
       least seven cycles, so a remove finds six places only when at most
       four words are counted. Counting the start rule cycle by cycle for
       saturated plain traffic in one bank gives about 3.3 cycles a command,
       where the plan gives 2.0 from the spine. Removes at a bank are held
       off by a stream of commands to it until the completion queue fills
       and holds commands. This is inside 4.0, with less margin than the
       plan shows.
     - minor
     - Derive the bank's rate from the place count in the plan, and lower
       the remove's need once renumbering no longer takes five places.
       Answered in the plan, Bank rates and Place credits: the reserve of
       five stays, derived from a command stream after a remove burst, and
       the queue grows to 14 places, which puts the limit of the places at
       2.43 cycles a command for both one-bank runs.
     - Plain one-bank, one-bank and read-then-write runs, with refused
       starts counted by reason.
     - branch: 3.101 to 3.129 and 2.627 to 2.660 cycles a command over seeds 1
       to 8; not adopted
   * - H12
     - A burst of word removes on macro 0 followed by a lone command. The
       burst stops at five in flight, which leaves five places, and the
       command starts without waiting. A full queue followed by replays reads
       nothing until a place frees, and every macro writes in the idle
       cycles.
     - none
     - None.
     - Latency case after a remove burst. Holds run at full completion
       rate.
     - passes on the branch and on main (``latency_after_removes``, holds run)
   * - H13
     - A fold whose waiter is in the other bank's set of a two-granule
       blocker, where both banks get row removes and the top accepts the
       bank that found the waiter. A two-granule piece with a word remove in
       one bank and a row remove in the other merges one remove result, and
       the walk replays its waiters to both banks.
     - none
     - None.
     - Pipeline model. Holds run, two-granule blocker with a flagged set in
       one bank.
     - passes on the branch and on main (``flagged_blocker``)
   * - H14
     - A core reset with words waiting or being written. The queue empties
       with the bank, a write in its last cycle is overwritten by the sweep,
       and the top clears both maps and its start history. A register port
       reset alone reaches neither the banks nor the scheduler.
     - none
     - None.
     - Reset runs, each reset alone in mid-traffic and an access in the
       first cycle after it.
     - branch: reset runs pass in both revisions; not adopted
   * - H15
     - The zero-fill revision. A read covered by trims T0 and T1 of one set
       is decided by the trim of higher order. The type decode sees opcodes,
       overlap and ranges only, so the patch applies unchanged and its layout
       stage runs again on the new base.
     - none
     - None.
     - Forward run on the zero-fill revision, two covering trims in one
       set. Equivalence of the revision.
     - passes on the branch's zero-fill revision and on main
       (``zero_fill_two_trims``)
   * - H16
     - The free-place count is safe only if ``wq_used`` reaches the scheduler
       at most two cycles after the queue changes, and the plan does not
       give its timing.
     - minor
     - Give the timing of ``wq_used``, and assert in the bank that no word
       meets a full queue. Answered in the plan, Place credits:
       ``wq_used`` is replaced by the credit return ``wq_return``, with its
       timing and the assertion.
     - Bank assertion in every run.
     - branch: queue assertion held in every bench run; not adopted
   * - H17
     - The capture path feeds the highest order over ten 6-bit values and the
       valid count, not only the slot matches, after the 240 ps macro output
       and the queue select. The plan gives no figure for it.
     - minor
     - Budget the capture path, or compute the highest order in the compare
       cycle. Answered in the plan, Timing budgets: planned at 750 ps, with
       the compare cycle as the fallback for the highest order.
     - Bank synthesis timing report.
     - branch: +38.3 ps on the worst register path at placement, SS; not
       adopted
   * - H18
     - Deadlock, result order and credit loops. The completion hold on
       commands, remove and replay credits, and the queue waits form no
       cycle, since a bank that starts nothing drains its queue. Word removes
       keep the common latency, so results return in issue order. Both maps
       are written only from counting results.
     - none
     - None.
     - Pipeline model, deadlock check. Workload run.
     - branch: workload and stress runs pass, and the pipeline model's deadlock
       check; not adopted
