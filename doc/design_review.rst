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
     - passed on RTL freeze 2, whose removes write no row (run record r22):
       one bank 3.287 to 3.305 cycles a command with overlapping pairs and
       3.008 to 3.015 plain, read then write 3.714 to 3.759, over seeds 1 to
       8, the same at dda5e34. Release 1.2 stays at 4.015 to 4.028 with
       pairs. The followers (F1, G1) and the insertion order (run record r20)
       were not adopted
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

Removes without a row write-back
--------------------------------

Release 2 keeps the valid bits of each bank in flops beside the macros. A
remove reads its row and clears one valid flop, a replay only reads, and an
insert writes its whole row back with the ranks of the valid entries
renumbered. The start rule is given by kind, and the interface states the
condition of the latency bound at the ports. The changed plan and interface
were reviewed against the requirements by working concrete cases through them
cycle by cycle, before any model or RTL of the change existed. Cycles are
those in which a transaction is visible at the bank inputs, except where a
row counts edges at the ports, and ``WAYS`` is 10. Rows with severity none
record a case that was worked and found sound.

Each status names the run that settles its case. Models are from ``make
model`` at commit dda5e34 (Protocol models, Sizes and margin), which passes
every run and catches every variant. Testbench runs are from ``make sim`` at
dda5e34, which passes all twelve runs and every case of the cases testbench
with its trace accepted by the reference model, and from the one-bank and
read-then-write runs at seeds 1 to 8 on the same commit (``make sim-one``).
Their figures repeat those of run record r22 exactly. Placement is from
``make trial`` at 189c10c.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 10 8

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - The plan gives two cycles for reading the valid flops. Index and the
       cycle 5 row of Pipeline capture a set's bits beside the row at the end
       of t + 2, while Bank timing counts only a transaction from t - 2 as
       unseen, which holds only for a read in t + 3. With the capture at the
       end of t + 2, a transaction from t - 3 writes the flops on the same
       edge and is missed. A remove of slot 17 (way 3 of set 5) at 20 and an
       overlapping insert to set 5 at 23 find no bypass source at 21, so the
       insert still sees slot 17, holds on it or forwards from it after its
       remove, and its update sets way 3 valid again at the end of 28. An
       insert of slot 40 into way 4 of set 5 at 20 followed by an insert to
       set 5 at 23 sees way 4 free in the first insert's row, can pick it,
       and drops slot 40 from the index.
     - serious
     - Read the valid flops in t + 3 with the set from the stage register of
       that cycle, select the update register over them on a set match (it
       holds the bits of a transaction from t - 2 in that cycle), and
       capture at the end of t + 3. Correct the Index sentence and the
       cycle 5 row to match.
     - Pipeline model with the valid flops, update register and capture
       cycle as the plan states them. Bench case in one set, remove then
       overlapping insert and insert then insert at spacings 2 to 6.
     - plan changed, then the read moved to t + 2 with bypasses from t - 3 and
       t - 4 for timing. Passed: every pipeline model run, with both variants
       of the flop read caught (``pipeline_valid_merged``,
       ``pipeline_valid_write``), and cases ``same_set``,
       ``remove_distance``, ``valid_read_cycle`` and
       ``valid_write_register``
   * - W2
     - Bank timing lets the compare in t + 4 take the bits of a transaction
       from t - 2 from its update register. That register holds them only in
       t + 3, because a start to another set at t - 1, which the new rule
       allows, loads it at the end of t + 3. A remove of slot 17 in set 5 at
       20, a remove in set 9 at 21 and an overlapping insert to set 5 at 22
       leave set 9's bits in the register at the insert's compare in 26, so
       the insert uses stale bits and sees slot 17. An insert into set 5 at
       10, a replay in set 9 at 11 and a remove in set 5 at 12 (the pipeline
       table loads every kind's bits) make the remove write set 5's bits back
       without the new entry.
     - serious
     - The select of W1 in t + 3. The sentence on the compare taking "the
       valid bits of a transaction from t - 2" must name the cycle and the
       register of that select.
     - Pipeline model as for W1. Cases ``other_set_remove_between`` and
       ``other_set_replay_between``.
     - plan changed. Passed: pipeline model with two sets in bank 0
       (``pipeline_sets``, 1,591,476 states) and the one-register variant
       caught (``pipeline_previous``), cases ``same_set`` and
       ``previous_merged_row``, and ``make sim-cases`` at 631eb22 with
       ``other_set_remove_between`` (removes in sets 5 and 9, then an
       insert to set 5, in consecutive cycles) and
       ``other_set_replay_between`` (insert to set 5, replay in set 9,
       remove in set 5) on both revisions. A copy of the RTL whose compare
       in t + 4 takes the bits of t - 2 from the merged-row register, as
       described above, fails both in their first round
   * - W3
     - Many removes between two inserts. A set filled to ten ways holds ranks
       9 to 0. Removes of the entries at ranks 1 to 8 leave ranks 9 and 0,
       and the next insert renumbers them 2 and 1 and takes rank 0. Ranks
       never exceed 9 after an insert and a remove never raises one, so four
       bits hold, and the order of the survivors is kept across the gaps.
     - none
     - None.
     - Full set run at 10 ways with removes between inserts.
     - passed: cases ``age_order`` (a set at its mark, five entries removed,
       then inserts) and ``rank_aging_wraps``, the rank checks of every
       pipeline model run and the renumbering variant caught
       (``pipeline_renumber``, rank overflow), and the testbench's full set
       run at 10 ways
   * - W4
     - A lookup after a remove of one set, at each spacing. From t - 1 it is
       refused by the first rule. With W1 and W2 fixed, a remove from t - 2
       is taken from the update register in t + 3, one from t - 3 from the
       flops written at the end of t + 2, and those from t - 4 to t - 6 from
       the flops. A remove writes no row, so only the valid bits matter, and
       the lookup never sees the removed entry.
     - none
     - None, once W1 and W2 are fixed.
     - As W1.
     - passed: cases ``remove_distance`` at distances 1 to 8 and
       ``valid_read_cycle``, every pipeline model run
   * - W5
     - A remove and an insert to one set in adjacent cycles, in either
       order. The second is refused by the first rule and starts two cycles
       later at the earliest, where the bypass covers it. With a start to
       another set between them the case fails as in W2.
     - none
     - None beyond W2.
     - As W2.
     - passed: cases ``same_set`` and ``same_set_consecutive``, pipeline
       model with the same-set variant caught (``pipeline_same_set``)
   * - W6
     - A folded replay over a renumbered row. Set 5 holds write A (rank 3),
       write S (rank 2), write F held on S (rank 1) and read G (rank 0). A's
       remove leaves a gap at 3, and an insert renumbers S, F and G to 3, 2
       and 1. S's remove with F as fold clears S and evaluates F over the
       valid entries above F's rank, now none, so F is released with issue.
       With an insert to set 5 two cycles before the remove, the compare
       takes that insert's renumbered row and its bits, which agree.
     - none
     - None.
     - Pipeline model, fold after a renumbering insert. Holds run.
     - passed: case ``folded_replay`` and the testbench's holds run. In the
       pipeline model every insert renumbers, and a folded waiter held again
       is reached in every run
   * - W7
     - A set under the margin of 3. Transaction A at set 5 in t. Starts in
       t + 1 to t + 6 issue without its result. The first rule refuses set 5
       at t + 1, inserts are never adjacent, and t + 5 is refused to all only
       when A is an insert, so at most three inserts (t + 2, t + 4, t + 6)
       are unseen and the fourth, at t + 7, sees A's bit. A clear bit means
       at most 6 used, so the four inserts fill at most 10. Were the bit
       written a cycle later, t + 2 to t + 7 still hold at most three
       non-adjacent inserts. A remove in place of an insert only frees a way.
     - none
     - None.
     - Pipeline model with a set of ``WAYS`` entries. Full set run.
     - passed: pipeline model with one set filled (``pipeline_fill``,
       1,147,527 states) and the margin variant caught
       (``pipeline_margin``), the testbench's full set and full set drain
       runs
   * - W8
     - Reset of the valid flops. All flops reset synchronously, and the plan
       writes each set's bits through a per-set enable. If that enable is a
       clock gate, the reset reaches only sets whose gate is open, the other
       bits keep their power-up X, and the first insert to such a set after
       the sweep returns an unknown ``res_used`` and writes X back. An update
       write on the edge that reset starts must also lose to the reset.
     - minor
     - State in Index that the enables are forced on during reset, or that
       the sweep clears each set's bits as it writes its row, and that reset
       takes priority over the update write.
     - Four-state reset simulation. Reset runs in mid-traffic and a command
       in the first cycle after ready.
     - plan changed. Passed: cases ``reset_clears_index`` and
       ``reset_every_bank``, and the four-state reset check on the RTL
       (``make reset-check-rtl`` at dda5e34)
   * - W9
     - Scan. A shift fills the 2,560 valid flops of a bank with the shifted
       pattern, while the macro rows keep their old entries. A set bit then
       revives an old entry with its tag and slot, and later pieces hold on
       a slot that no completion will remove. The plan does not say that
       function after a shift needs a core reset, and each bank chain grows
       by about 1,280 flops.
     - minor
     - State in Index that the valid flops are cleared only by the core reset
       and that a core reset follows any scan shift before function. Give
       the new chain lengths.
     - Scan shift simulation through every chain, then a core reset and a
       command after ready.
     - plan and integration notes changed. Passed: the scan shift check at
       the top (``make scan-check LEVEL=jersey_ocu SCAN_STAGE=final``, 27 s)
       on the routed netlists of commit 01c9017. After a load, both resets
       and ready, all 10,240 valid flops and 13,176 reset flops in all read
       their reset value, and a write of block 0 then issues and a read of it
       forwards. Without ``rst_n`` the check names every bank's valid flops,
       and with the valid flops set again after the reset the read gets no
       decision (``tests/test_scan_check.py``)
   * - W10
     - The zero-fill type decode. A read covered by trims T0 (rank 4) and T1
       (rank 2) of set 5, with a removed write still in the row at rank 3,
       is decided by the valid entry of lowest rank whose class is not
       clear, T1, as before. The type decode sees opcode, overlap and range
       only, and the ranks and valid bits only choose among its classes, so
       the deciding entry and the site of the patch are unchanged.
     - none
     - None.
     - Case ``zero_fill_removed_write_between_trims`` on both revisions.
     - passed: ``make sim-cases`` at 631eb22, which plays the case files on
       the patched copy as well. With T0, the removed write and T1 at ranks
       4, 3 and 2, the read gets zero-fill on the zero-fill revision while T1
       is held, and on the base it is held and released with issue after
       T1's completion. The bank result names T1 as blocker in both
   * - W11
     - Netlist freeze and ECO still describe the frozen bank of the first
       design (9,084 to 9,177 cells, 2,356 registers, no flop added).
       Release 2 changes that bank, so the cone copy of the ECO and its
       layout stage have no valid base as written.
     - minor
     - State that Release 2 is a new base with its own netlist freeze, and
       that the patch and its layout stage run again on it, with the figures
       of that run.
     - ECO equivalence and ECO sign-off on the new base.
     - passed: release 1.2 keeps the first base, and the plan (Netlist
       freeze, ECO) gives the new base and the figures of the ECO on it. In
       ``make signoff`` on clean checkouts of 5b87b89 and 4c9110e the routed
       zero-fill bank of RTL freeze 2 was proved equivalent to its patched
       RTL, and the zero-fill bank and top passed sign-off with
       ``--release`` (``r24_release_2``)
   * - W12
     - The latency burst. Commands to one bank at edges 0, 3 and 4 start in
       cycles 1, 4 and 7 and decide at edges 13, 16 and 19, as stated. With
       no command to its banks in the five edges before it and nothing
       waiting at its transfer, a command is refused at most once. A start
       in the command's cycle 0 was itself waiting at the transfer, so only
       an insert from cycle -4 can refuse cycle 1, and cycle 2 could then be
       refused only by an insert from -3, next to the one at -4. No burst
       over 14 edges was found under the stated condition.
     - none
     - None.
     - Latency bench case, edges 0, 3 and 4 to one bank.
     - plan changed, with the pipeline table corrected (it had counted one
       cycle too many before the command's pick), so the decisions come at
       edges 12, 16 and 17. Passed: case ``latency`` (seed 1) decides the
       burst 12, 13 and 13 edges after each command, and the uncontended
       latency of the testbench is 12 edges
   * - W13
     - Commands to one bank at edges -10, -7, -6, -1 and 0 start in cycles
       -9, -6, -3, 0 and 3, so the last decides 15 edges after its command
       with one command (edge -1) in the five edges before it. The plan's
       derivation assumes the earlier commands started without delay. The
       interface's condition, no such command at all, still excludes the
       case.
     - minor
     - Correct the Bank timing sentence to "only when another command to
       one of its banks was accepted in those five edges", and "leaves 14
       edges after its command" to "within 14 edges".
     - Case ``latency_after_waits``.
     - plan changed: the derivation counts a command that waited as a waiting
       transaction, and the sentence says within 14 edges. Passed:
       ``make sim-cases`` at 631eb22. The start cycles above assumed the
       dropped rule against one start every three cycles and the old
       pipeline table. The commands decide 12, 13, 13, 12 and 12 edges after
       them, as the present table and start rule give. Those at -10, -7 and
       -1 meet the condition at the ports and keep to 14 edges, and those at
       -6 and 0 miss it (earlier commands, and commands to its banks)
   * - W14
     - A completion of a piece in set 5 of bank 1, transferred a few edges
       before a command to the same set, issues its remove in the command's
       cycle 1, since removes go first. The command is refused in cycle 2 by
       the first rule, starts in 3, and decides 15 edges after its transfer,
       with no command to bank 1 in the five edges before. The interface
       does not say whether a completion inside the unit is a waiting
       transaction, and the testbench cannot see transactions.
     - minor
     - State the condition at the ports: no completion transferred in the N
       edges before the command, with N derived in the plan from the path
       from completion to remove, and waiting judged at the edge that
       transfers the command.
     - Latency bench case, a completion in the same set at each spacing
       before a command.
     - answered: the interface states the condition in port events, and a
       completion transferred before edge 12 must have retired by edge 9
       (plan, Decision latency); passed: cases testbench, every decided
       command of every run judged, 2,703 of 9,866 meet the condition, at
       most 14 edges (make sim-cases at b473091); latency run 561 of 4,506,
       and 59 of its commands decide at 15 edges with the completion clause
       left out
   * - W15
     - Outline. The 2,560 scan flops of a bank at about 0.35 um2, the
       ten-bit read select over 256 sets and the enables come to about
       1,300 um2. At 52% and 98.28 um height the bank widens from 167.184 um
       to about 192 um, and the die from 432 um to about 482 um at 216 um,
       2.23:1 against the required 2:1. The plan defers this, and Sizing
       still says a bank holds about 2,300 flops, now about 4,900, with
       twice the clock sinks. These are estimates.
     - minor
     - Derive the Release 2 outlines, die and channels in Floorplan with the
       2:1 shape kept, for example a taller die with the hazard partition
       derived again, and correct the flop count in Sizing.
     - Floorplan check in CI. Placement run of Release 2.
     - plan changed: outlines, window and die derived from the new synthesis
       (run record r22). Passed: the floorplan check of every placed level
       (``make trial`` at 189c10c), with the die at 457.92 x 228.96 um and
       the banks at 180.576 x 104.760 um
   * - W16
     - The per-set enable is not defined. As a hold mux on each flop, the
       10,240 valid flops of the four banks are clocked every cycle, which
       the power plan and the 0.6% partition drop leave out. As a clock
       gate, it is 256 gates a bank.
     - minor
     - One ``ocu_clock_gate`` per set, with ``scan_en`` on its test enable
       and the reset forcing of W8, named under Partitions and ports. Logic
       power taken again from the workload run.
     - Power and static IR drop of the Release 2 bank run.
     - plan changed: synthesis infers two gates a set, their enables one gate
       from two one-hot halves of the set number (528 clock gates in the
       synthesized bank, run record r22). The whole sign-off run of the
       routed bank (run record r23) reads 29.6 mW and a static drop of 0.59%
       against the partition's 0.6%
   * - W17
     - The renumbering compares the ranks of ten ways pairwise (45 four-bit
       compares) and counts up to nine valid entries below each, from the
       selected row and bits into the merged-row register that the next
       compare of the set takes from the bypass. The loop figure in Timing
       budgets (1,000 ps at placement, 150 ps spare) predates it.
     - minor
     - Budget the renumbering in Timing budgets, or show that it runs beside
       the tag compares and give its depth.
     - Bank synthesis timing report.
     - passed: the renumbering is on the bank's worst placed path, +60.1 ps
       at SS (``make trial`` at 189c10c)
   * - W18
     - Two kept rows. With an insert to set 5 at t - 4, the next inserts
       fall at t - 2 or t - 1 but not both, so one other row is merged
       before the compare at t + 4 needs the set 5 row. The row of an insert
       at t' is needed until t' + 8, and the next but one insert merges at
       the end of t' + 8 at the earliest, after that compare. The same rows
       hold each insert until its write at the end of t' + 7. Sound, with no
       spare cycle.
     - none
     - None.
     - Pipeline model, inserts at t - 4 and t - 2 before a compare at t.
     - plan changed. Passed: pipeline model with two sets in bank 0
       (``pipeline_sets``) and the one-register variant caught
       (``pipeline_previous``), case ``previous_merged_row``
   * - W19
     - Pairs, back-to-back starts, result order and credits. A pair starts
       only when both banks pass the rule and writes both rows at t + 7.
       Removes and replays of sets 5, 9 and 5 at 20, 21 and 22 pass once W1
       and W2 are fixed. Every kind returns at t + 5 and rejects run a delay
       line, so results stay in issue order. The scheduler still starts one
       transaction a cycle, so 16 result credits over the 11-cycle loop
       still suffice.
     - none
     - None.
     - Workload run. Pipeline model, deadlock check.
     - passed: the testbench's workload run (2.877 cycles a command, seed
       1) and stress run, and the deadlock check of every pipeline model
       run
   * - W20
     - Stepping the three start rules with removes first, commands always
       waiting at one bank, one remove per command returned 20 to 100 cycles
       after its insert and random sets of 256, gives 3.43 to 3.52 cycles a
       command, not three. Inserts settle two cycles apart, each refuses the
       start five cycles later, and the removes fit only into every second
       cycle (starts I, I, I, R, R, R two cycles apart). The 4.0 target keeps
       a margin of about 12%.
     - minor
     - Give the greedy figure in Bank timing in place of "three cycles a
       command", or refuse an insert two cycles after an insert, which gave
       3.01 to 3.46 in the same stepping.
     - One-bank throughput runs, plain and with every second piece held.
     - plan changed. Passed: the testbench's one-bank runs over seeds 1 to 8,
       3.287 to 3.305 cycles a command with pairs and 3.008 to 3.015 plain,
       and case ``one_bank`` (seed 2) at 3.011
   * - W21
     - The names table gives ``WAYS`` as 8, while Index (2,560 flops at ten
       ways), Pipeline (640-bit row), Sizing and the interface's CONFIG use
       10.
     - minor
     - Give 10 in the names table.
     - None.
     - plan changed. The testbench's registers run reads CONFIG as
       0x0400_000A, 10 ways

The answers were put into the plan before any RTL of the change. The largest
is the write of an insert's row at the end of t + 5 instead of t + 7, which
leaves one unseen transaction for a lookup and lets inserts to other sets
start in consecutive cycles (W18, W20). The first description of the change
had already been worked through three cases, V1 to V3, which the plan also
answers.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 10 8

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - Three updates of one set in flight at a lookup. An insert at s - 3,
       removes at s - 2 and s - 1 (read-only, so allowed by a rule on writes
       alone) and an insert at s would need the captured row and three
       updates, one of them straight from the previous cycle's compare.
     - serious
     - No start at a set in the cycle after a start at the same set, of any
       kind.
     - Pipeline model, no same-set rule as a weakened variant. Bench case of
       removes and inserts to one set in consecutive cycles.
     - plan changed: first start rule. Passed: pipeline model with the
       same-set variant caught (``pipeline_same_set``), cases ``same_set``
       and ``same_set_consecutive``
   * - V2
     - Commands to three sets of one bank accepted at edges 0, 3 and 4. With
       the first description's rules the third starts in cycle 9 and decides
       16 edges after its command, while the interface promised 14 whenever
       no other transaction waits. The first design has the same weakness.
     - serious
     - State the bound's condition at the ports, counting recent commands
       to the same bank, drop the rule against one start every three cycles,
       and add the burst to the latency measurement.
     - Latency bench case, edges 0, 3 and 4.
     - plan changed: condition in the interface, rule dropped; with the
       write at t + 5 the burst decides at 12, 16 and 17; passed: latency
       run, the first two commands of each burst meet the condition at the
       ports and decide 12 and 13 edges after their commands, and the third
       (13 edges) misses it (make sim-cases at b473091)
   * - V3
     - A fallback that carries the inserted way in the bank result and the
       slot record needs two 4-bit fields, which takes the 57-bit record to
       65 bits against the 64-bit word.
     - minor
     - Cut the state field to 2 bits, if the fallback is taken.
     - Record layout in the plan.
     - plan changed. No run is needed, because the fallback was not taken and
       the record stays at 57 bits (plan, Slot record)
