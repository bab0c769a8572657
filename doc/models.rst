Protocol models
===============

The ordering and replay rules of the unit are checked by two Murphi models
before the RTL, and the decisions at the ports are checked against a Python
reference model. ``make model`` runs the Murphi models (outside CI, with the
``rumur`` package, its C compiled with ``-O2 -mcx16`` and run on
``MODEL_THREADS`` threads, 8 unless set).
``make check-model`` runs the tests of the reference model and of the trace
checker.

Message model
-------------

``model/murphi/messages.m`` holds pieces, bank transactions and their
results, completions, the completion check, remove transactions with the
folded replay, replays, the walk, decisions with their places and stacks,
retires, the back end's ``dec_ready`` and the user, who takes decisions,
completes pieces and gives a write buffer back once the retire of the write
has been seen and every read forwarded from it has completed. A bank
transaction is atomic when it issues and results are processed in issue
order, which the pipeline model justifies. The scheduler serves removes, then
replays, then commands, and every queue between the partitions is bounded by
its credits. A message that a state does not expect fails an assertion.

The walk of a completed piece begins with its head step, which reads the
piece's record and writes it free, because no lookup can name the slot after
the remove result. Each further step replays one waiter, and a folded waiter
is skipped through the next pointer saved before the fold was acted on. The
step that finds no further waiter returns the slot and sends the retire
decision.

The decision queue has ``DECISION_DEPTH`` places, and the scheduler keeps at
most ``FIRST_WINDOW`` commands under way to their first decisions, counted
from the command until its first decision is taken. Every run of the message
model has 2 places and a window of 1. A release with verdict issue and a
retire take a place only while more places are free than the window keeps. A
walk whose head step finds such a place keeps it for the retire until the walk
ends. A release that finds none makes its piece releasing and pushes it on the
release stack, linked through the piece's link word. A head step that finds
none writes the record retiring instead of free and pushes the piece on the
retire stack, linked through the head field of the record, and the slot stays
allocated. The stacks are popped once enough places are free, the retire
stack only between walks. A release with verdict forward is never deferred
and waits for a place. The back end lowers ``dec_ready`` whenever decisions
wait and raises it again only once every completion it has sent has been
taken.

Blocks 0 to 3 form two granules of two blocks, one per bank, with one set
each. Each command is drawn from nine that make every collision of interest:
partial and two-granule writes, covered and uncovered reads, a two-granule
trim, and writes that meet one reader only.

The constant ``ECO_REVISION`` selects the zero-fill revision. The bank then
gives zero-fill where the youngest older overlap of a read in its granule is a
covering trim, and the merge passes forward and zero-fill alike. Its menu
trades the write of block 0 for a trim of granule 0 and adds a trim of
granule 1, ten commands in all, so that a two-granule read can meet one trim
over both granules, one trim in each granule, a trim beside a write or beside
a clear granule, and a covering trim beneath a younger partial write.

The model checks:

* ownership: a slot has one owner, a held piece is on exactly one waiter
  list or has a replay in flight, the walk replays only its own waiters, and
  no slot is freed while a piece waits on it, while it waits itself, or
  while a remove or replay for it is in flight.
* data: a forward names the youngest older write over every block of the
  read, with the right offset, and its buffer has not been given back when
  the forward is delivered. A zero-fill is given only where every block's
  youngest older write or trim is one trim, the one the bank named.
* order: first decisions leave in command order, and none leaves ahead of
  the retire of the previous piece in its slot. No piece is issued while an
  older conflicting piece is not completed, a hold has a conflict, and a
  release goes only to a held piece. A retire follows the piece's completion,
  its final decision and the return of its slot, and no forward leaves after
  the retire of its write. In the zero-fill revision a release never has
  verdict zero-fill, and a read under one covering trim is never held.
* decision places: the first decisions under way always find a place
  ("first decisions under way find a place"), and no piece is releasing or
  retiring while its stack is empty ("releasing and retiring pieces are on
  their stacks").
* deadlock: every state that has no rule left is the drained state, in
  which every piece has retired.
* liveness, where ``PROVE_LIVENESS`` is true: from every state, a state can
  be reached in which every completion sent has been taken. Because
  ``dec_ready`` rises only in such a state, the unit takes the completions
  while ``dec_ready`` is low ("completions are taken while dec_ready is
  low"). From every state, a state can also be reached in which every piece
  has retired ("every piece retires").

Pipeline model
--------------

``model/murphi/pipeline.m`` is one rule per clock cycle. It contains the
scheduler with the start rule, the spine and both banks. The scheduler serves
removes, then replays, then the command at the head, and a transaction never
takes a bank that a waiting transaction of higher priority needs. A command
also waits while the completion queue is full (``cpl_ready`` low). Commands
enter a queue of two places, and the slot prefetch holds two slots, so a
command can start in every cycle.

Each bank has its macros, the valid flops, two merged-row registers and the
valid write register. A transaction visible at the bank in cycle t reads the
row from the macros and the set's valid bits from the flops at the end of
t + 2, captures the row at the end of t + 3, compares in t + 4 and returns its
result in t + 5. Every transaction loads its merged row, with the valid bits
after it, into the merged-row register at the end of its compare, and the row
held there moves to the previous register. At the end of t + 5 an insert
writes the merged row to the macros, and an insert or a remove loads the bits
into the write register, which writes them to the flops at the end of t + 6.
Removes and replays leave the row unchanged and only read, and inserts
renumber the ranks of their merged row.

The flops read at t + 2 lack the bits of transactions to the set from t - 2,
t - 3 and t - 4. The read takes the bits of a transaction from t - 3 from the
merged-row register, or else those of one from t - 4 from the write register,
whose write to the flops lands at the end of the same cycle. In t + 3 the
compare's select takes the row and bits of a transaction to the set from
t - 2, the row from the merged-row register, or from the previous register
when a transaction at the bank from t - 1 has loaded its own row since.
Otherwise the compare takes the captured row and the bits read at t + 2. The
macros lack only the row of an insert from t - 2, because the start rule
keeps every start three cycles after an insert off the bank. The model also
contains the nearly-full map with its margin, the
top merge, the result queue and its credits, and the record pipeline (read,
decide with forwarding from the write stage, write, with a stall when a read
meets a write on one macro). Beside these it holds the slot records, waiter
links, the completion check, the walk with the saved next pointer, the walk
queue and its reservation, the free map, and the remove, replay and decision
queues with their credits. Decisions are taken in the cycle they reach the top
queue.

The decision places, the first-decision window and the release and retire
stacks work as in the message model, with 4 places and a window of 3 unless a
run sets others. The places are few beside the window, so releases and
retires are often deferred although ``dec_ready`` stays high. The head step
of the walk also reads the piece's link word for the tag of the retire. In
each cycle the record pipeline takes a walk step first unless the walk went
in the cycle before, and otherwise a release pop, a result, a completion
check or a walk step, in that order. The walk pops the retire stack ahead of
its next head step. The top of the release stack is a register loaded in the
decide stage, so a release pop waits a cycle after a push or a pop.

Blocks 0 to 5 form three granules of two blocks. Granules 0 and 2 are two
sets of bank 0 and granule 1 is the one set of bank 1, so transactions to two
sets of one bank can start in consecutive cycles. A piece
over blocks 3 and 4 uses banks 1 and 0, as a piece over the last granule of
bank 3 and the next granule does in the unit. Commands 0 to 7 of the menu
use granules 0 and 1 only. Commands 8 (a write of block 4) and 9 (a write of
blocks 3 and 4) reach the second set of bank 0.

The model checks the ownership, data and order properties of the message
model, with a forward checked against the retire of its write because the
user's buffer is not modelled. In addition it checks that a first decision at
the head of the result queue finds a place, that a macro is never read and
written in one cycle, that every compare uses the newest row and the newest
valid bits of its set, that every record and link word used by the record
pipeline is the newest, and that an insert never meets a full set. The ranks
of the valid entries of a set must differ and stay below ``WAYS``, and their
order must be the order in which the entries were inserted. Only the ways
whose valid bit is set are compared with the reference row, because a remove
leaves its entry in the macros. For deadlock, the user may at any state stop
sending commands and answer everything at once. The pipelines must then drain
with no gap longer than 60 cycles between decisions.

Slots share four record and four link macros by ``slot mod 4`` as in the
design, but with four slots the two record words of one result never share
a macro, so the extra cycle that the design needs for that case is not
modelled. The reserved opcode, invalid completions, a low ``dec_ready`` and
the west and north input registers are left out of this model. The completion
queue has one place, against four in the unit, so the wait on ``cpl_ready``
holds every command back while a completion waits for its check. The message
model covers invalid completions and a low ``dec_ready``. The start rule is
the scheduler's, and the bank's own assertion of it is not modelled, because
the weakened variants must show what the bank does after a wrong start. The
model keeps one row and one set of valid flops for each granule, not 256 sets
a bank, and no set address can alias another. The merged-row and write
registers are cleared in the model once no transaction can read them again,
to keep the state space small.

The pipeline model has no zero-fill revision. The revision changes the code
that a compare returns, not the bank's timing or bypasses, and the hazard
partition acts on zero-fill as on a forward without the pointer read, which
is one record access fewer.

Sizes and margin
----------------

The nearly-full margin follows from the pipeline, not from ``WAYS``. A
result that leaves a bank five cycles after its start sets the map bit that
governs starts from seven cycles after it. A start at cycle t is therefore
governed by the occupancy after the last start at or before t-7. No two starts
at one set are in adjacent cycles, so at most three inserts reach the set
between t-6 and t-1 (at t-6, t-4 and t-2), even though inserts to other sets
may start in every cycle. A set must be flagged when its free ways are no more
than 3, so the insert at t still finds a free way. The margin is 3 at every
``WAYS``. With 4 ways, the models let a set take new inserts only while its
last result shows it empty, and four inserts in a burst fill it exactly. With
8 ways a set takes inserts beside up to four entries, which is where a remove
two or three cycles ahead of another transaction to its set can happen.

.. list-table:: Runs of ``make model``
   :header-rows: 1

   * - run
     - pieces
     - slots
     - ways
     - queues (result, remove, replay, decision, completion, walk)
     - first-decision window
     - states
     - time
     - memory
   * - message model (``messages``)
     - 4
     - 3
     - one entry per piece
     - 2, 1, 1, 2, 1, 1
     - 1
     - 59,616,198
     - 144 s
     - 5.3 GB
   * - message model with reuse and invalid completions (``messages_small``)
     - 3
     - 2
     - one entry per piece
     - 2, 1, 1, 2, 1, 1
     - 1
     - 1,563,055
     - 14 s
     - 117 MB
   * - message model, zero-fill revision (``messages_eco``)
     - 4
     - 3
     - one entry per piece
     - 2, 1, 1, 2, 1, 1
     - 1
     - 90,525,497
     - 244 s
     - 7.5 GB
   * - message model, zero-fill revision with reuse and invalid completions (``messages_eco_small``)
     - 3
     - 2
     - one entry per piece
     - 2, 1, 1, 2, 1, 1
     - 1
     - 2,209,730
     - 24 s
     - 175 MB
   * - pipeline model (``pipeline``)
     - 3
     - 4
     - 4
     - 3, 1, 1, 4, 1, 1
     - 3
     - 1,902,638
     - 19 s
     - 647 MB
   * - pipeline model, one set filled (``pipeline_fill``)
     - 4, commands 4 to 8
     - 4
     - 4
     - 4, 1, 1, 5, 1, 1
     - 4
     - 10,537,078
     - 127 s
     - 3.7 GB
   * - pipeline model, waiter lists (``pipeline_list``)
     - 4, reads and writes of granule 0
     - 4
     - 8
     - 3, 1, 1, 4, 1, 1
     - 3
     - 8,800,215
     - 183 s
     - 4.7 GB
   * - pipeline model, two sets in bank 0 (``pipeline_sets``)
     - 3, commands 4 to 9
     - 4
     - 8
     - 3, 1, 1, 4, 1, 1
     - 3
     - 1,413,375
     - 27 s
     - 731 MB

Every run passes, and a cover that is never reached would fail its run. The
figures come from the models of commit 6f140f3, with the runs made one at a
time. ``messages`` and ``messages_eco`` ran on 7 threads held to seven cores,
and the other runs on 4 threads. Times are wall times, and memory is the peak
memory of the verifier. ``messages`` and ``messages_eco`` set
``PROVE_LIVENESS`` false. They check the other properties and deadlock, and
``messages_small`` and ``messages_eco_small`` prove the liveness properties.

``messages`` and ``messages_eco`` give their four pieces three slots, so that
each run ends within the sign-off target of five minutes. A command waits for
a free slot, so at most three pieces are in flight at once. A lookup then
meets at most two older pieces, and a waiter list has at most two waiters.
These runs leave out the collisions that need four pieces in flight, such as
a two-granule read behind a write in each granule and a trim over both.

The run with one set filled has a result queue of 4, because three credits
cannot fill a set of four ways within the window of the margin. Its
first-decision window of 4 matches its pieces, because a smaller window holds
the last insert of a burst back until the first result has flagged the set.
Its decision queue of 5 keeps one place above the window, so a release takes
a place only while every place is free. Command 8, a write of block 4 in the
other set of bank 0, can have a first decision waiting while a release is
processed, which defers the release.

Cover properties check that the folded waiter held again, a forward from a
held write, a deferred release, a deferred retire and a flop read that takes
the bits of an insert or a remove from the write register are reached in
every run of the pipeline model. In every run of the message model they
check that a release is deferred, that a retire is deferred while a walk still
has a waiter to replay, and that a completion is checked while ``dec_ready``
is low and a retire is deferred. Both zero-fill runs reach a zero-fill from a
held trim. The cover of the filled set is void where pieces are fewer than
ways, so only the run with one set filled reaches it. In the runs with 8
ways, a remove two cycles ahead of a compare of its set is reached, and so is
a remove three cycles ahead of a flop read of its set, which takes the bits
from the merged-row register. In the runs that reach the second set of bank 0
(``pipeline_fill`` and ``pipeline_sets``), an insert starts in the cycle after
an insert to the other set, and a compare takes its row from the previous
register.

Weakened variants
-----------------

Each design choice is a constant of the models, and ``make model`` also runs
every weakened variant and requires the error it names. The counterexamples
are kept as testbench inputs in ``tests/cases``, and those of the pipeline's
start rule and bypasses in ``tests/cases/release2``. The variants of the
previous register, the flop read without the merged-row register and the gap
at one set run on the model with two sets in bank 0 and 8 ways. The previous register needs the
other set of bank 0, and with 4 ways a set takes an insert only while empty,
so no remove can come three cycles before another transaction to its set.
The renumbering variant needs an entry that outlives four inserts to its set,
so it runs with five pieces and with a margin of 0, which one result credit
makes safe. The two variants of the decision places run on the message model
with three pieces, and their counterexamples have no testbench input. A
variant takes the constants of its base run, except that the variants on
``messages`` leave ``PROVE_LIVENESS`` true. The variant of the walk place
keeps four slots, because its deadlock needs four pieces in flight.

.. list-table::
   :header-rows: 1

   * - variant
     - error found
     - testbench input
   * - fold accepted for a two-granule waiter
     - issued ahead of an older conflicting piece
     - ``fold_two_granule_waiter``, ``fold_two_granule_waiter_timed``
   * - walk follows the link of the refolded waiter (no saved next)
     - walk replays a piece of another list, slot freed with a waiter on its
       list, or walk met a piece that is not held
     - ``refold_keeps_list``, ``refold_keeps_list_timed``
   * - walk queue place taken when the remove result arrives
     - deadlock with one result credit, one replay credit and one walk place
     - ``walk_against_credits``, ``walk_against_credits_full``
   * - waiter head read at the completion instead of the walk
     - slot freed with a waiter on its list
     - ``completion_races_lookup``
   * - buffer given back at the completion of the write
     - forward from a released buffer
     - ``retire_after_late_forward``
   * - completion taken without checking the record
     - a held piece completes while it waits
     - ``invalid_completions``
   * - releases and retires wait for a decision place instead of being
       deferred
     - deadlock with ``dec_ready`` held low
     - none
   * - releases and retires take a place while no more places are free than
       the first-decision window keeps
     - first decisions under way find a place
     - none
   * - start rule without the gap of three cycles after an insert
     - macro read and write in one cycle
     - ``insert_write_gap``
   * - start rule without the gap at one set (an insert in the cycle after an
       insert to its set)
     - compare used stale valid bits
     - ``same_set_consecutive``
   * - no row bypass from two cycles ahead (the captured row always)
     - compare used a stale row
     - ``bypass_insert_two_ahead``
   * - flop read without the bits of the merged-row register
     - compare used stale valid bits (a remove three cycles ahead)
     - ``valid_read_cycle``
   * - flop read without the bits of the write register
     - compare used stale valid bits (an insert four cycles ahead)
     - ``valid_write_register``, ``valid_read_cycle``
   * - one merged-row register (the compare takes it after a transaction to
       another set in the cycle between)
     - compare used a stale row
     - ``previous_merged_row``
   * - ranks that age at each insert and are never renumbered
     - rank overflow (five pieces, four ways, margin 0, one result credit)
     - ``rank_aging_wraps``
   * - no forwarding in the record pipeline, or no stall
     - record pipeline read a stale record
     - ``read_behind_covering_write``, ``read_behind_covering_write_tight``
   * - margin 2 (flag when free ways are fewer than 3)
     - insert met a full set (4 inserts into 3 ways)
     - ``set_fill_one_granule``, ``set_fill_two_granules``
   * - zero-fill revision's checks on a bank without zero-fill
     - read held under one trim
     - ``zero_fill_under_one_trim``
   * - zero-fill revision with a merge that passes zero-fill beside a clear
       granule, as if both were clear
     - issued ahead of an older conflicting piece
     - ``zero_fill_beside_clear_granule``

Without the saved next pointer, the walk skips a folded waiter through the
waiter's link word. Once the fold's release is deferred, that word holds the
release stack link, so the walk can land on a releasing piece of another
list, and the check of the piece's state fires ahead of the check of its
list.

With the models of commit 6f140f3, every variant was caught with an error
that it names, with the runs made one at a time. The variants on ``messages``
and ``messages_eco`` ran on 7 threads held to seven cores, and the others on
4 threads. Times are in whole seconds. The threads race, so the states
explored before the first error, and which of the named errors comes first,
can differ from run to run.

.. list-table:: Variants of ``make model`` with the models of commit 6f140f3
   :header-rows: 1

   * - variant
     - base run
     - states to the error
     - time, s
     - error seen
   * - ``messages_fold``
     - ``messages``
     - 34,145
     - under 1
     - issued ahead of an older conflicting piece
   * - ``messages_next``
     - ``messages``
     - 238,591
     - 1
     - walk met a piece that is not held
   * - ``messages_walk``
     - ``messages``, four slots, one result credit
     - 70,733
     - under 1
     - deadlock
   * - ``messages_head``
     - ``messages``
     - 12,562
     - under 1
     - slot freed with a waiter on its list
   * - ``messages_retire``
     - ``messages``
     - 809
     - under 1
     - forward from a released buffer
   * - ``messages_check``
     - ``messages_small``
     - 692
     - under 1
     - only held pieces wait
   * - ``messages_defer``
     - ``messages_small``
     - 475
     - under 1
     - deadlock
   * - ``messages_window``
     - ``messages_small``
     - 864
     - under 1
     - first decisions under way find a place
   * - ``pipeline_start``
     - ``pipeline``
     - 1,758
     - under 1
     - macro read and write in one cycle
   * - ``pipeline_same_set``
     - ``pipeline_sets``
     - 365
     - under 1
     - compare used stale valid bits
   * - ``pipeline_bypass``
     - ``pipeline``
     - 1,367
     - under 1
     - compare used a stale row
   * - ``pipeline_valid_merged``
     - ``pipeline_sets``
     - 15,280
     - 1
     - compare used stale valid bits
   * - ``pipeline_valid_write``
     - ``pipeline``
     - 2,938
     - under 1
     - compare used stale valid bits
   * - ``pipeline_previous``
     - ``pipeline_sets``
     - 1,301
     - under 1
     - compare used a stale row
   * - ``pipeline_renumber``
     - ``pipeline``, five pieces, margin 0
     - 44,621
     - 1
     - rank overflow
   * - ``pipeline_forwarding``
     - ``pipeline``
     - 1,001
     - under 1
     - record pipeline read a stale record
   * - ``pipeline_stall``
     - ``pipeline``
     - 33,373
     - under 1
     - record pipeline read a stale record
   * - ``pipeline_fold``
     - ``pipeline``
     - 169,415
     - 3
     - issued ahead of an older conflicting piece
   * - ``pipeline_margin``
     - ``pipeline_fill``, 3 ways, margin 2
     - 155,371
     - 2
     - insert met a full set
   * - ``pipeline_next``
     - ``pipeline_list``
     - 1,907,601
     - 47
     - slot freed with a waiter on its list
   * - ``messages_eco_bank``
     - ``messages_eco``
     - 283
     - under 1
     - read held under one trim
   * - ``messages_eco_merge``
     - ``messages_eco``
     - 239
     - under 1
     - issued ahead of an older conflicting piece

No run of the design as specified found an error. The first plan of the
second release wrote an insert's row five cycles after its read and kept the
rows of the last two inserts, with an update register for the valid bits.
Its variants of the kept insert rows and of the valid bypass from a remove
(``two_insert_rows``, ``clear_bypass_two_ahead``) were dropped with that
design. Every transaction now passes its row and bits through the merged-row
registers, so a remove two cycles ahead is covered by the row bypass, and
some rounds of ``valid_read_cycle`` start a write there.

Testbench inputs
----------------

A case file starts with a comment line naming the case. Each further line is
``cmd OPCODE LBA COUNT [POINTER]`` (opcode ``r``, ``w`` or ``t``, LBA and
count decimal), ``cpl INDEX`` (index of the accepted command, from 0) or
``wait CYCLES``. The testbench plays every case file in its forward, holds
and full set runs. Commands and completions queue on their ports in file
order, and only ``wait`` lines take cycles. A ``cpl`` line waits for the
piece's final decision, so that its slot is known; a piece that is held with
nothing left to release it gets its completion at once, as an invalid one.
Each case must drain by itself, every piece retired and none held. Model block b is LBA 30 + b, so model
granules 0 and 1 are granules 0 and 1 of the unit, in banks 0 and 1. Model
blocks 4 and 5 are LBA 128 and 129, in granule 4, which is set 1 of bank 0,
and the model's piece over blocks 3 and 4 is LBA 127 to 128 (banks 3 and 0).
Later comment lines give the start cycles that the case aims at and the
decisions of the reference model (first, release, with the verdict). Start
cycles count from the edge of the first command, and a command that does not
wait starts in the cycle of its edge. Where
the start cycles depend on the path from the completion port to the
scheduler, the case repeats its commands with the completion a few cycles
earlier or later, so that one round meets the intended cycle.

The cases in ``tests/cases/release2`` assume the final start rule and the
unit's prefetch and command queues, and the cases testbench plays them (one
run of ``make sim-cases`` a file, named by the file). It reads each file at
run time with the same rules for commands, completions and waits, except that
a piece left held fails the run. Its ``expected:`` comment lines are checked
after the case drains. ``make sim-cases`` plays every file a second time on
the zero-fill revision, with the testbench built from the patched copy and run
with ``+revision=zero_fill``, and checks that trace with zero-fill allowed.
Lines ``expected base:`` and ``expected zero_fill:`` give the decisions of one
revision and replace the common lines in its run. The lines hold clauses
separated by commas:

.. list-table::
   :header-rows: 1

   * - clause
     - meaning
   * - ``first K VERDICT``
     - first decision of piece K
   * - ``release K VERDICT``
     - release of piece K, where piece K was held
   * - ``... after completion J``
     - the release leaves after the completion of piece J transferred

A verdict is ``issue``, ``hold``, ``zero-fill`` or ``forward from piece J with
offset O``, and alternatives are joined by ``or``. Every piece needs a first
clause, and every held piece a release clause. ``+wrong_expectation=CASE``
changes the last first clause with a single verdict (issue to hold, others to
issue).

The commands of ``bypass_insert_two_ahead``, ``insert_write_gap`` and
``same_set_consecutive`` transfer at edges 0, 1 and 2, not at the edges 0, 1
and 3 that their comments give, but the third still starts in cycle 4 behind
the start rule. In ``valid_read_cycle`` the remove of the read starts five or
six cycles after its completion transfers, so the rounds with the write 7, 8
and 9 cycles after the completion are the ones that start it two, three and
four cycles after the remove. The earlier rounds start the write before the
remove, and the unit holds it and releases it with issue.

Decisions recorded in the specification
---------------------------------------

* A completion that reaches the unit after a command, but before the
  command's lookup, can remove its piece first (removes are served before
  commands), so the command's verdict may leave that piece out. The set of
  pieces a decision takes into account lies between the pieces not completed
  when the decision leaves and the pieces not retired before the decision
  leaves.
* A completion for a piece whose release decision has been formed but not
  yet delivered is valid. Whether a completion is valid is judged when the
  unit checks it, not when it is sent.
* A completion for a slot whose retire has not yet been seen can meet a new
  piece in that slot once the slot is reused. The user must not complete a
  slot again before its next first decision.
* A read can be forwarded from a write that is itself still held, and
  zero-filled from a held trim.
* A release decision never has verdict zero-fill. A piece that holds a read
  over its covering trim is younger than the trim and overlaps it, so it waits
  for the trim, and the read's next lookup no longer finds the trim.
* The nearly-full margin is 3 at every ``WAYS``, because it counts starts in
  flight, not ways.
* The valid flops of a set are read in the macro read cycle, when they miss
  the bits of the transactions to the set from three and four cycles before.
  Both bypasses are needed at the read, because the compare's select covers
  only the transaction two cycles before.
* A replay or a remove loads the merged-row register like an insert, so that
  the bypass can take the register of any transaction two cycles ahead. A
  replay does not write the valid flops, and only an insert writes the
  macros.
* The result queue must hold at least the transactions that can be in flight
  from the scheduler to the hazard partition, or the credits, not the
  margin, bound the inserts into one set.
* Release and retire decisions of different pieces are not ordered, so the
  deferred ones can leave last in, first out. A retire still follows the
  final decision of its piece and the return of its slot, and it leaves
  ahead of the first decision of the next piece in that slot.

Reference model and trace checker
---------------------------------

``model/ocu_model.py`` holds the decision function of the specification
(issue, forward with pointer and offset, hold, and zero-fill with ``eco``),
the command and decision words, and a ledger of the pieces of a run.
``model/check_trace.py TRACE`` reads the ``EVENT`` lines of a testbench trace
and fails on the first illegal one. First decisions must follow the commands
in order, with the command's tag and opcode. Each verdict, pointer and offset
must be one that the decision function gives for some set of older pieces
between the two bounds above. Every possible set is tried, up to 12
uncertain pieces. A release must be legal in the same way at the cycle it
leaves, and it is given only to a held piece. A retire must follow a valid
completion, and it must not precede a forward from its piece. The reserved
opcode gets a reject with zero fields. A core reset clears the ledger.
``--drained`` also requires every piece decided, released and retired at the
end, and ``--eco`` allows zero-fill in first decisions. A release with
zero-fill fails in either revision, although the window of a completed trim
alone would allow it.

The checker rejects the two doctored traces in ``tests/cases``
(``trace_early_release`` and ``trace_late_forward``) and accepts
``trace_legal``. It also accepts 20 random runs of the reference model and
rejects each of them with a verdict changed.

For the zero-fill revision, ``revision_decisions`` lists reads near trims with
the whole decision sequence of each revision, which the reference model must
give. Random lookups show that the revisions differ only where the base
revision holds a read that one trim covers. The checker accepts random runs
of the zero-fill revision with ``--eco`` and rejects them without it, and it
rejects ``trace_zero_fill_release``, whose read is released with zero-fill
while its trim and the write that held it have completed but not retired.

Open points
-----------

A completion sent for a held piece is counted as valid when its release
follows, because the trace does not show the error bits. The pipeline model
does not cover two record words of one result on one macro, a low
``dec_ready``, or slot reuse (it has as many slots as pieces). The message
model covers reuse with three pieces in two slots and with four pieces in
three slots. Its liveness properties are proved with three pieces and two
slots only. In the message model only the variant of the walk place has four
pieces in flight, while the pipeline model has them in ``pipeline_fill`` and
``pipeline_list``.

``start_spacing_one_set`` and
``bypass_oldest_update`` were written for the first design's start rule and
stay in the list as plain traffic. The latency bound at the ports under the
start rule (decisions 12, 13 and 13 edges after commands at edges 0, 3 and 4)
is not modelled, because the model leaves out the west input register.
