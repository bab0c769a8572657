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
