Jersey-OCU design plan
======================

Jersey-OCU keeps an index of the outstanding pieces by block range and decides
each new piece against it. The index is cut into granules of 32 blocks, spread
over four index banks so that adjacent granules fall in different banks. A
splitter at the top sends the one or two granules of a piece to their banks,
and merges the granule results that come back. The hazard partition keeps the
1,024 command slots, turns merged results into decisions, keeps the lists of
held pieces, and wakes them as completions remove their blockers. Behaviour at
the ports is specified in the interface (Jersey-OCU interface). This plan gives
the design that implements it, with its floorplan, clocking and budgets.

The design is built in ASAP7 as a top level with two hardened partitions. The
names below are used unchanged by the sign-off limits, the RTL, the constraints
and the flow.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Name
   * - top level, module and sign-off configuration
     - ``jersey_ocu``
   * - index bank partition, one master placed four times
     - ``ocu_index_bank``, instances ``u_bank0`` to ``u_bank3``
   * - hazard partition
     - ``ocu_hazard``, instance ``u_hazard``
   * - core clock, port ``clk``
     - ``core_clk``
   * - register port clock, port ``reg_clk``
     - ``reg_clk``
   * - modes
     - ``func``, ``shift``
   * - resets, active low
     - ``rst_n`` (core), ``reg_rst_n`` (register port)
   * - ways per set
     - ``WAYS``, 10

``WAYS`` is a localparam in the package ``ocu_pkg``, and all modules take it
from there. A hardened partition is instantiated without parameter overrides,
so the value is changed by editing that one line. The command and decision
words are given in the interface (Jersey-OCU interface, Command word and
Decision word).

Index
-----

Granule ``g = lba[47:5]`` lives in bank ``g[1:0]``, set
``g[9:2] xor g[17:10]``, with tag ``g[42:10]`` (33 bits). The folded bits
``g[9:2]`` are recovered from the set and the tag. A two-granule piece uses
banks ``b`` and ``b + 1`` modulo 4. Each bank holds 256 sets of ``WAYS``
64-bit way entries in ``WAYS/2`` ``fakeram_256x128`` macros. Macro ``k`` holds
way ``2k`` in bits [63:0] of its word and way ``2k + 1`` in bits [127:64].

.. list-table:: Way entry
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - [0]
     - unused
     - written 0 and never read, since the valid bits are kept in flops
   * - [2:1]
     - opcode
     - 0 read, 1 write, 2 trim
   * - [7:3]
     - offset
     - first block in the granule, or in a continuation entry the piece's start
       offset in its first granule
   * - [12:8]
     - length
     - blocks in this granule minus one
   * - [13]
     - cont
     - entry is the second granule of its piece
   * - [14]
     - pair
     - the piece spans two granules
   * - [24:15]
     - slot
     -
   * - [28:25]
     - rank
     - age within the set, 0 youngest and higher older. Ranks of valid
       entries differ but may have gaps. Four bits at any ``WAYS``.
   * - [61:29]
     - tag
     -
   * - [63:62]
     - spare
     - 0

The block range of an entry in its granule is ``[0, length]`` for a
continuation entry and ``[offset, offset + length]`` otherwise. The entry keeps
no way number elsewhere. A remove or a replay finds its entry in the set by
slot.

Each bank keeps the valid bits of its ways in flops beside the macros, one bit
for each set and way (2,560 at ten ways), reset to 0. A way's entry counts only
while its valid bit is set. The bits of a set are read in the macro read cycle
and registered, with the updates that the flops do not yet hold taken from the
pipeline (see Bank timing). They are written one set at a time, a cycle after
the result, through clock gates that only the write or the reset opens (two a
set as synthesis infers them, with ``scan_en`` on their test enable), so that a
remove changes one bit without writing the macros and only the written set is
clocked. The reset clears every set, and wins over a write in the same cycle.
The reset sweep still writes every row to 0, so the macros hold known data, but
only the valid flops decide which ways count. A scan shift leaves random valid
bits, so the core is reset after shifting before it is used again.

Bank operation
~~~~~~~~~~~~~~

A bank serves three kinds of transaction. The result of a piece X is computed
over a set of older entries that depends on the kind.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Kind
     - Function
   * - insert
     - X is a new piece. The older entries are all valid entries. After the
       result, X is written into a free way with rank 0, and the
       valid entries are renumbered 1 to n in their old order. The whole row
       is written back and the way's valid bit is set. The top guarantees a
       free way (see Nearly-full rule). A bank that finds none drops the
       insert and raises its sticky ``overflow`` output, which an assertion
       also reports in simulation.
   * - remove
     - Clears the valid bit of the completing slot's entry and writes nothing
       to the macros. The ranks of the other entries keep their gap. When a
       folded replay is requested and the waiter's entry is in the set after
       the clear, the waiter's result is computed over the entries older than
       it (higher rank) and returned in the same pass.
   * - replay
     - Finds X's own entry by slot and computes the result over the entries
       older than it. Nothing is written.

Only an insert writes the macros, so an insert takes two macro cycles and a
remove or a replay one. The renumbering gives the new rank of a valid entry as
one plus the number of valid entries of lower rank, so ranks of valid entries
never exceed ``WAYS - 1`` after an insert, and a remove never raises a rank.
Ranks therefore fit in four bits at any ``WAYS``.

An entry overlaps X when its tag matches X's tag and its block range meets X's
range in the granule. The per-way class (conflict, forward candidate, zero-fill
candidate) is made in ``ocu_bank_type_decode`` and the youngest selection in
``ocu_bank_compare``. The type decode also holds the cover check, which is true
when the entry's range contains X's range in the granule
(``entry_low <= piece_low`` and ``piece_high <= entry_high``).

.. list-table:: Class of an overlapping entry
   :header-rows: 1
   :widths: 22 34 22 22

   * - Piece X
     - Entry
     - Base revision
     - ECO revision
   * - write or trim
     - any opcode
     - hold
     - hold
   * - read
     - read
     - clear
     - clear
   * - read
     - write, covering X
     - forward
     - forward
   * - read
     - trim, covering X
     - hold
     - zero-fill
   * - read
     - write or trim, not covering X
     - hold
     - hold

An entry that does not overlap X is clear. The compare takes the youngest older
entry whose class is not clear, so the entry that decides a zero-fill is the
one that would decide a forward, and older entries beneath it do not count.

.. list-table:: Granule result
   :header-rows: 1
   :widths: 18 10 72

   * - Code
     - Value
     - When
   * - clear
     - 0
     - X is a write or trim with no overlapping older entry, or a read with no
       overlapping older write or trim
   * - forward
     - 1
     - X is a read, and the youngest overlapping older write or trim Y is a
       write that covers X's range. The blocker field names Y.
   * - hold
     - 2
     - any other overlap. The blocker is the youngest conflicting entry.
   * - zero-fill
     - 3
     - ECO revision only, as forward with a trim in place of the write. The
       base revision holds on the trim. The blocker field names the trim, and
       the forward offset is 0.

With R.lo the first block of X in its first granule, the forward offset is
``R.lo - Y.offset``, or ``32 - Y.offset + R.lo`` when Y's entry is a
continuation, taken in 5 bits. The
value from X's second granule is not used. Each result also carries the ways in
use after the transaction (``res_used``) and the nearly-full flag.

Merge at the top
~~~~~~~~~~~~~~~~

The top merges the one or two granule results of a transaction into one result
for the hazard partition.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Granule codes
     - Merged code
   * - all clear
     - clear
   * - any hold
     - hold, on granule 0's blocker if granule 0 holds, else granule 1's
   * - forward or zero-fill in all granules, same code, same blocker
     - that code, offset from the first granule
   * - any other mix, such as clear with forward
     - hold, on the blocker of the first granule that returned forward or
       zero-fill

The merge treats forward and zero-fill alike and the hazard partition treats
zero-fill as a final verdict like forward, so the ECO changes the bank alone.
For a remove, the fold result is accepted only when one bank found the waiter
and the waiter covers one granule (see Folded replay).

The merge compares codes and blockers only, so a granule with zero-fill beside
one with forward, clear or zero-fill from another trim gives hold, and zero-fill
passes only when both granules name the same trim (design review, R7).

A two-granule read covered by trim T0 in its first granule and by trim T1 in
its second gets zero-fill from both banks with different blockers, and the
merge holds it on T0. Because the read covers two granules, T0's remove does
not fold it, and the walk replays it to both banks. Its first granule is then
clear and its second still zero-fill, which merges to hold on T1. T1's remove
replays it again, and it is released with issue. When T1 completes first, the
read is on T0's list alone and nothing happens to it until T0's remove, whose
replay finds both granules clear. Either way the read gets one release
decision, with verdict issue, after the later of the two removes.

Pipeline
--------

The top issues at most one transaction a cycle, to one bank or to banks ``b``
and ``b + 1`` in the same cycle. Cycle numbers count from the cycle in which a
command is held in the west input register. A signal is visible in a cycle when
it is a flop output during that cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Cycle
     - Level
     - Stage
   * - 0
     - top
     - command in the west input register, decode and split (bank, set, tag,
       first, last and start per granule), slot from the prefetch queue,
       scheduler pick
   * - 1
     - top
     - transaction on the spine, visible at the bank input ports
   * - 2
     - bank
     - input register
   * - 3
     - bank
     - set address register drives the macros, which sample at the end of the
       cycle; the set's valid bits read from the flops and registered
   * - 4
     - bank
     - 640-bit row from the macros captured at the end of the cycle, bypass
       select
   * - 5
     - bank
     - compare and merge, registered at the end of the cycle
   * - 6
     - bank
     - result at the bank output ports; an insert's merged row is written to
       the macros at the end of the cycle, and the valid bits of an insert or
       remove go to the write register, which writes the flops at the end of
       cycle 7
   * - 7
     - top
     - merge register, granule results joined with the side data
   * - 8
     - hazard
     - input register, slot table read for a forward pointer
   * - 9
     - hazard
     - record captured, verdict and link actions decided
   * - 10
     - hazard
     - decision at the hazard output ports, own record and link words written
   * - 11
     - top
     - east output register, ``dec_valid``

An insert's merged row is written at the end of cycle 6, three cycles after the
read. The decision queue at the top is passed by when empty, so the east
register loads the hazard output directly. The command transfers on the edge
that starts cycle 0 and the decision on the edge that ends cycle 11, which is
12 edges and two inside the limit of 14.

Bank timing
~~~~~~~~~~~

A transaction visible at a bank's inputs in cycle t reads its set from the
macros and the set's valid bits from the flops at the end of t + 2, captures
the row at the end of t + 3, compares in t + 4 and returns its result at the
bank outputs in t + 5. At the end of t + 5, an insert writes its merged row
to the macros from the merged-row register, and an insert or a remove loads
the set's new valid bits into the write register, which writes them to the
flops at the end of t + 6. The latency is the same for all kinds, so results
return in issue order.

Each macro has one port, and only inserts write. The start rule, enforced by
the top scheduler and asserted in the bank, allows a transaction at a bank in
cycle t only when both of the following hold.

* No transaction to the same set was visible in t - 1, whatever its kind.
* No insert was visible in t - 3, since its write would share the macro cycle
  with this read.

Transactions to other sets may therefore start in consecutive cycles, inserts
included, and a bank can start a transaction every cycle.

A read of the macros at t + 2 misses only the row of an insert from t - 2.
One from t - 1 is not at the same set, and no insert stands at t - 3. The
valid flops at t + 2 miss the bits of transactions from t - 2, t - 3 and
t - 4, which reach them only at the end of t + 4, t + 3 and t + 2. The
read of the flops therefore takes the bits of a transaction to its set from
t - 3 from its merged-row register, or else those from t - 4 from the write
register, and registers them. In t + 3, the compare's select takes the merged
row of a transaction to its set from t - 2, with its valid bits, when there
is one, and the captured row with the registered bits otherwise; it is decided
from the set of the transaction in the result stage. The bank keeps the
merged rows of its last two transactions, since a transaction from t - 1
moves the row of t - 2 to the second register at the end of t + 3. A remove's
cleared bit travels in its merged row like any other update, and no compare
feeds the next cycle's compare. The read of the flops and the write of the
bits each have a cycle of their own, because the 256-way read select and the
per-set enables span the whole bank: with the read in the capture cycle and
the write straight from the result, the first global route of the bank
missed setup by 225 ps on the read and by 132 ps on the enables (run record
``r22_removes_without_write_back``).

An insert uses the macros twice and a remove or a replay once, so one command
and its completion take three macro cycles at one bank. A held one-granule
piece is released inside its blocker's remove (see Folded replay). Each
further waiter of a blocker costs a replay, one more macro cycle, so one-bank
traffic in which every second piece is held needs about 3.04 cycles a command
at the rate of second waiters in run record ``r12_one_bank_headroom`` (298
replays to 8,000 commands). With removes first and a command always waiting,
a greedy pick under these two rules uses every macro cycle, 3.00 cycles a
command when stepped with removes returned 20 to 100 cycles after their
inserts. A rule that also kept inserts two cycles apart gave 3.43 to 3.52 in
the same stepping, so there is none (design review, W20). The one-bank bench
runs measure 3.01 cycles a command plain and 3.29 to 3.31 with overlapping
pairs over seeds 1 to 8 (run record ``r22_removes_without_write_back``). A
pair's second piece is at the set of the first, so it may not start in the
cycle after it, and that cycle is lost unless a remove waits, which the
stepping above does not model. The first design
wrote the row back on every transaction and needed four cycles a command
(4.028 with overlapping pairs and 3.998 to 4.003 plain, run records
``r04_throughput`` and ``r21_clean_run``). Entries kept in insertion order
with single-word updates through a write queue brought both under 3.2 at 3.5
times the bank's logic and were not adopted (run record
``r20_one_bank_insertion_order``). The rule of the first design against one
start every three cycles guarded a bank that could start only every second
cycle, and is dropped.

Scheduler and queues
~~~~~~~~~~~~~~~~~~~~

The scheduler picks at most one transaction a cycle, in the order remove,
replay, command, from the heads of its queues, and a lower priority never
takes a bank that a waiting higher priority needs. A transaction needs a result
credit, and each bank it uses must be free under the start rule. For the rule
the scheduler keeps, for each bank, the set of the start in the cycle before
and a three-cycle history of insert starts. A command also waits while
``cpl_ready`` is low, that is while the completion queue in the hazard
partition is full. Each completion needs a record cycle for its check, which
competes with the results, and without this wait commands entered faster than
completions were checked: held pieces piled up behind slow removes, and read
then write traffic fell from 3.9 to 4.4 cycles a command (run record
``r22_removes_without_write_back``). An insert also needs the nearly-full bit of each of
its sets clear, and a command other than a reject needs a prefetched slot. A
reject uses no bank and runs down a delay line of the bank latency, so it keeps
its place among the results.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 52

   * - Queue
     - Place
     - Depth
     - Flow control
   * - command input
     - top, west
     - 2
     - ``cmd_ready`` from a flop
   * - slot prefetch
     - top
     - 4
     - hazard counts the fill and pushes free slots while it is below 4
   * - results
     - hazard
     - 16
     - top holds 16 credits and spends one per transaction, rejects
       included
   * - completions
     - hazard
     - 4
     - top holds 4 credits, ``cpl_ready`` needs one
   * - remove requests
     - top
     - 4
     - hazard holds 4 credits
   * - replay requests
     - top
     - 4
     - hazard holds 4 credits
   * - decisions
     - top
     - 6
     - hazard holds 6 credits, which cover the five-cycle credit loop
   * - walk
     - hazard
     - 8
     - a place is reserved at completion check

The result queue depth covers the credit loop. A credit spent in cycle 0 comes
back as a pulse once the result leaves the hazard's queue in cycle 9, reaches
the top in cycle 10 and can be spent again in cycle 11, 11 cycles later. With
16 credits the scheduler never waits for one while the hazard takes a result
each cycle, and the 5 spare entries absorb record-pipeline stalls.

Decision latency
~~~~~~~~~~~~~~~~

A first decision leaves 12 edges after its command when the command's
transaction starts in cycle 0. It leaves within 14 edges when the transaction
starts by cycle 2 and its result meets no other work in the record pipeline or
at the decision output. The transactions that wait inside the unit cannot be
seen at the ports, and a completion transferred a few edges before a command
can delay it through its remove (design review, W14). The interface therefore
states the condition of the 14-edge bound in port events (Jersey-OCU
interface, Order and timing). Its clauses follow from the pipeline table, with
cycles and edges counted from the command's transfer at edge 0.

A command waits in a cycle that an older command, a remove or a replay takes,
in a cycle where the start rule refuses one of its banks, and while
``cpl_ready`` is low, no slot is prefetched or one of its sets is flagged
nearly full. The start rule refuses it in cycle c after an insert to one of its
banks in c - 3 or a transaction to one of its sets in c - 1.

* Earlier commands. A first decision leaves at least 12 edges after its
  transaction starts, so an earlier command decided by edge 11 started by
  cycle -1, and one decided by edge 10 by cycle -2. Commands start in order.
  When every earlier command is decided by edge 11 and every earlier command
  to one of the command's banks by edge 10, no earlier command takes cycles 0
  to 2, and of the earlier commands only inserts from cycles -3 and -2 can
  refuse it, in cycles 0 and 1. It starts by cycle 2.
* Completions. A completion passes the north input register, the completion
  check in the record pipeline and the remove queue before its remove starts.
  The remove's result goes through the record pipeline, and the walk then
  sends the retire decision. That decision leaves the hazard partition at
  least 10 cycles after the remove starts and transfers two edges later, as a
  first decision does. A completion retired by edge 9 therefore started its
  remove by cycle -3 and was done in the hazard partition by cycle 7. The
  command's result uses the record pipeline in cycles 8 to 12 at the latest,
  and a completion transferred at edge 12 or later reaches the hazard
  partition in cycle 13. Any other completion can take a start cycle, a
  record cycle or the decision output from the command.
* Held pieces. A replay is sent only for a held piece, and the replay that
  releases it is its last. The release decision leaves at least 12 edges after
  that replay starts, so a piece released by edge 9 was last replayed by
  cycle -3.
* ``cpl_ready``. Its value in cycles 0 to 2 is the one seen at edges 1 to 3.
* Sets and slots. The nearly-full flag of a set is written from each result at
  the set. Its count of used ways takes in at most the earlier pieces with a
  granule in the set that had not retired at edge 0, because a retire follows
  its remove's result. At most ``WAYS - 4`` such pieces keep the flag clear.
  At most 1,019 outstanding pieces leave at least five slots free, more than
  the four places of the prefetch queue, so the queue is refilled as commands
  take slots.

The results of earlier commands then leave the record pipeline by cycle 9,
since their decisions transfer by edge 11. A record access of theirs can stall
the command's result only in cycles 8 and 9, which the result uses only when
the command started in cycle 0 or 1, so the stall stays inside the two cycles
of margin. The decision leaves by edge 14.

Commands to one bank at edges 0, 3 and 4 start in cycles 0, 4 and 5 (the
second refused by the first one's write, the third waiting behind the second)
and decide 12, 13 and 13 edges after their commands. The first two meet the
condition. The third misses it, because the second started a cycle after its
transfer and is decided 12 edges after the third's.

Nearly-full rule
----------------

An insert must never meet a full set, because a partial insert would leave a
two-granule piece in one bank only (design review, R4). Each bank result
reports the ways in use in its set after the transaction. A set is flagged
nearly full when ``WAYS - res_used <= 3``. The top keeps one bit per set in
each bank, 1,024 bits in flops reset to 0, and writes it from each result in
the cycle the result arrives. An insert to a flagged set waits at the head of
the command stream.

The margin of 3 follows from the start rule. Let transaction A be visible at a
bank in cycle t. Its result reaches the top in t + 5, and the bit it writes
governs transactions visible from t + 7 on. Transactions at the same bank in
t + 1 to t + 6 were issued without it. None of them is at A's set in t + 1,
and no two transactions to A's set are in adjacent cycles, so at most three
inserts (t + 2, t + 4, t + 6) can reach A's set between A's issue and the
first issue that sees A's result. That first insert needs a fourth way. A
clear bit means the latest result showed at least 4 free ways, enough for the
three unseen inserts and the new one. A remove between the inserts only frees
a way that the count ignores. The first design reached the same count by
other rules (a start in t + 1 or t + 5 was refused at any set), and flagging
at fewer than 3 free ways, as first planned there, let the fourth insert meet
a full set (design review, S5).

Results of removes and replays write the bit too. Each result counts all
earlier transactions to its set, through the bypass, so the latest result
always gives the freshest count. A full map has room for all sets flagged at
once, which a small table of flagged sets did not (design review, S6).

The hold cannot deadlock. The oldest outstanding piece never waits, so it gets
a final verdict and the back end completes it. Removes go ahead of commands, so
the completions drain the flagged set.

Hazard partition
----------------

The slot table holds 1,024 records in four ``fakeram_256x64`` and the waiter
links 1,024 words in four ``fakeram7_256x32``. Both are interleaved by slot,
with ``slot[1:0]`` selecting the macro and ``slot[9:2]`` the row, and both are
swept to zero after reset. Free slots are a 1,024-bit map in flops with a
two-level search.

.. list-table:: Slot record
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - pointer
     - buffer pointer of the piece
   * - [25:24]
     - bank0
     - bank of the first granule
   * - [33:26]
     - set0
     - set of the first granule
   * - [41:34]
     - set1
     - set of the second granule, in bank ``bank0 + 1``
   * - [42]
     - pair
     - the piece spans two granules
   * - [45:43]
     - state
     - 0 free, 1 held, 2 decided, 3 completing, 4 releasing, 5 retiring
   * - [46]
     - head_valid
     - the piece has waiters
   * - [56:47]
     - head_slot
     - most recent waiter
   * - [63:57]
     - zero
     -

.. list-table:: Waiter link
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - [0]
     - next_valid
     -
   * - [10:1]
     - next_slot
     - next waiter on the same blocker
   * - [26:11]
     - tag
     - piece tag
   * - [28:27]
     - opcode
     -
   * - [31:29]
     - zero
     -

Bits [42:24] of the record are the 19-bit location word
``{pair, set1, set0, bank0}`` carried on the hazard ports. The record is 57
bits at any ``WAYS``.

Result processing
~~~~~~~~~~~~~~~~~

Merged results are processed strictly in result order, one a cycle when no two
accesses need one macro. All accesses to the records and links go through
one record pipeline, which forwards from its later stages to a read of the same
slot and makes each read-modify-write atomic. A cycle in which two accesses
need one macro stalls one of them, alternating so that neither waits for long.
A walk step is the exception. It goes ahead of a result that needs its macro or
the decision output unless the walk was granted in the cycle before, because
the walk's steps bound the completion rate (see Walk queue).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Result
     - Action
   * - insert
     - Writes the record (pointer, location, state held or decided, no waiter)
       and the link word (no next, tag, opcode). A hold pushes the piece onto
       its blocker. Sends the first decision. A forward reads the blocker's
       pointer.
   * - replay
     - A hold pushes the piece onto its new blocker, and the record stays
       held with no decision. Otherwise the state becomes decided and the
       release decision is sent, or the release is deferred (see Decision
       places).
   * - reject
     - Sends the reject decision.
   * - remove
     - One per completion. With a fold requested, reads the waiter's link word
       and keeps its next pointer, tag and opcode. With the fold accepted, acts
       on the fold result as on a replay result. Then queues the walk item
       ``{slot, fold taken, fold slot, saved next}`` in its reserved place.

A push of waiter X onto blocker B reads B's record, makes X its head and writes
it back, and writes X's link word with the old head as next. Because pushes,
releases and removes are processed in result order, a piece whose lookup saw a
blocker is on that blocker's list before the blocker's remove result arrives,
and a lookup issued after a remove cannot see the removed entry.

Zero-fill is acted on like a forward without the pointer read. The record
becomes decided, no list is touched, and the decision carries pointer and
offset zero. ``forward_pulse`` is raised for forward alone, so FORWARDS does
not count zero-fill. A zero-filled piece is completed and retired like any
other, and its retire decision is the usual one.

Completion check
~~~~~~~~~~~~~~~~

Completions are checked one at a time, through the record pipeline. A record
in state decided becomes completing, and a remove request goes to the top with
the location and the head waiter as fold slot. Any other state drops the
completion with the pulse ``err_free``, ``err_held`` or ``err_duplicate``. A
check needs a remove credit and a free walk place, which it reserves. The slot
stays allocated until the walk ends (design review, R1). The walk frees the
record at its first step, so a second completion checked during the walk sets
``err_free``.

Folded replay
~~~~~~~~~~~~~

The remove of slot S carries S's head waiter F, read at the completion check.
The bank that holds F's entry evaluates F after clearing S and returns the
result in the same pass. The top accepts it only when F covers one granule
(``res_fold_pair`` is 0). A bank sees one granule of F, and a two-granule F
could be released while its other granule still conflicts (design review, S1),
so a two-granule F is left to the walk, which replays it to both banks.

Before acting on an accepted fold result, the hazard reads F's link word and
keeps its next pointer. Acting on the result can push F onto another blocker,
which rewrites F's link word, and the rest of S's list would otherwise be lost
(design review, S3).

Walk queue
~~~~~~~~~~

The walk engine runs beside result processing and delays a result by at most a
cycle. Its first step for the item at the head of the walk queue reads S's
record and link word, keeps the head, tag and opcode, and writes the record
free, since no lookup can name S after its remove result, or retiring when the
walk holds no decision place (see Decision places). The walk then follows the
list, replaying each waiter except a folded one, for which it continues at the
saved next pointer. Each replay request reads the waiter's link word and
record, and waits for a replay credit. The step that finds no further waiter
returns S to the free map and sends the retire decision, so every step of a
walk that holds a place also holds the decision output. The list of S is
complete by then, because all lookups that saw S were processed before S's
remove result.

A step takes two cycles, one for its grant and one for its read data. A pair
whose second piece is held on a two-granule first costs three steps, the first
piece's head and waiter steps and the second piece's head, which is six cycles
for two commands.

The walk needs replay credits, which return only when the top issues replays,
which needs result credits, which return only as results are processed. In the
first plan the walk ran inside result processing, so a walk waiting for a
replay credit stopped the results that would have freed it (design review, S4).
Now a remove result always finds its walk place, reserved when the completion
was checked, so results keep flowing, result credits return, the top issues the
queued replays, and the walk moves on. Only the completion check waits for a
walk place, and nothing the walk needs depends on it, so the wait shows as back
pressure on ``cpl_ready``. Eight places cover the completions between check
and walk end at the sustained rate, with room for longer lists.

Retire decision
~~~~~~~~~~~~~~~

The retire decision leaves after S's remove result has been processed, so no
later lookup can find S, and all decisions that forward from S, having come
from earlier results, have left before it. It is therefore the point after
which S's buffer can no longer be named by a new forward, and the user frees
the buffer once the reads already forwarded from it have completed (design
review, S2). The slot is freed in the same step, so the retire decision leaves
ahead of any first decision that reuses the slot.

Decision places
~~~~~~~~~~~~~~~

The decision queue at the top holds 20 decisions, and the hazard partition
counts its free places as decision credits. A back end may hold ``dec_ready``
low until its pieces are completed, so no result and no walk may wait for a
place, or the completion checks would run out of walk places and
``cpl_ready`` would stay low.

The scheduler keeps at most 13 commands under way to their first decisions,
counted from the issue to the bank until the scheduler sees the decision
transfer. A release with verdict issue and a retire take a place only while
more than 13 are free. The places that the first decisions under way can need
are then always free, and a first decision never waits at the head of the
result queue. A command is counted for 12 cycles, so the window of 13 never
delays a command every cycle. The seven places above the window keep releases
and retires from being deferred while ``dec_ready`` is high, which would cost
record cycles for the pops.

A release or retire that finds no place is deferred. A released piece becomes
releasing and is pushed on the release stack, linked through the next field of
its link word, which the walk no longer needs. A folded waiter is released
before the walk reaches it, and the walk continues at the next pointer saved
before the fold was acted on (see Folded replay), never at that link word. A walk whose head step
finds no place writes its piece's record retiring and pushes the piece on the
retire stack, linked through the head field of the record, and the slot stays
allocated. Once more
than 13 places are free, result processing pops the release stack ahead of the
next result, and the walk pops the retire stack ahead of the next walk item.
A pop reads the link word for the tag and opcode, sends the decision, and
makes the record decided, or free with the slot returned to the free map.
A completion for a releasing piece is dropped as held, and one for a retiring
piece as a duplicate. Stack order is last in, first out, which the interface
allows, because release and retire decisions of different pieces are not
ordered.

A release with verdict forward would need the pointer of its source and is
never deferred. It waits for a place instead, and the decision rules never
produce one (Jersey-OCU interface, Decision rules).

Partitions and ports
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Partition
     - Contents
   * - index bank
     - ``ocu_bank_set_memory`` (macros and reset sweep), ``ocu_bank_valid_array``
       (valid flops, per-set enables, read select), ``ocu_bank_pipeline``
       (read-modify-write pipeline, start check, bypass), ``ocu_bank_compare``
       (compare, age, free-way pick, result), ``ocu_bank_type_decode`` (per-way
       class and cover check, the ECO site), ``ocu_bank_merge`` (insert a way,
       clear a valid bit, renumber ranks)
   * - hazard
     - slot table and waiter links with their sweep, record pipeline, free map,
       decision, completion check, walk and retire
   * - top
     - ``ocu_command_input``, ``ocu_splitter``, ``ocu_scheduler``,
       ``ocu_spine``, ``ocu_result_merge``, ``ocu_decision_output``,
       ``ocu_completion_input``, ``ocu_register_port`` (``reg_clk`` side),
       ``ocu_registers`` (core side), reset synchronizers

SRAMs, clock gates and synchronizers appear only through the wrappers
``ocu_sram_256x128``, ``ocu_sram_256x64``, ``ocu_sram_256x32``,
``ocu_clock_gate`` (``ICGx1_ASAP7_75t_R``, with ``scan_en`` on its test
enable), ``ocu_sync`` and ``ocu_reset_sync``.

Partition inputs go into flops inside the partition, and outputs come from
flops. Each partition also has ``clk``, the synchronized ``rst_n``,
``scan_en``, ``scan_in[1:0]`` and ``scan_out[1:0]``.

.. list-table:: Top to bank
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Width
     - Meaning
   * - ``txn_valid``
     - 1
     -
   * - ``txn_kind``
     - 2
     - 0 insert, 1 remove, 2 replay
   * - ``txn_set``
     - 8
     -
   * - ``txn_tag``
     - 33
     - insert
   * - ``txn_first``
     - 5
     - insert, first block of the piece in this granule
   * - ``txn_last``
     - 5
     - insert, last block of the piece in this granule
   * - ``txn_start``
     - 5
     - insert, start offset of the piece in its first granule
   * - ``txn_cont``
     - 1
     - insert, this granule is the piece's second
   * - ``txn_pair``
     - 1
     - insert, the piece spans two granules
   * - ``txn_opcode``
     - 2
     - insert
   * - ``txn_slot``
     - 10
     - new, completing or replayed slot
   * - ``txn_fold_valid``
     - 1
     - remove, a folded replay is requested
   * - ``txn_fold_slot``
     - 10
     - remove, the waiter to replay

.. list-table:: Bank to top, five cycles after the transaction
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Width
     - Meaning
   * - ``res_valid``
     - 1
     -
   * - ``res_kind``
     - 2
     - echo
   * - ``res_set``
     - 8
     - echo
   * - ``res_slot``
     - 10
     - echo of ``txn_slot``
   * - ``res_found``
     - 1
     - remove cleared its entry, replay found its entry, insert found a free
       way
   * - ``res_code``
     - 2
     - own result, or the fold's for a remove
   * - ``res_blocker``
     - 10
     - blocker or forward source
   * - ``res_fwd_offset``
     - 5
     -
   * - ``res_fold_found``
     - 1
     - remove, the waiter's entry was in the set
   * - ``res_fold_pair``
     - 1
     - remove, the waiter spans two granules
   * - ``res_used``
     - 4
     - valid ways after the transaction
   * - ``res_nearly_full``
     - 1
     -
   * - ``init_done``
     - 1
     - level, high from the end of the sweep until reset
   * - ``overflow``
     - 1
     - sticky, an insert met a full set

.. list-table:: Hazard ports
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``hres_valid``
     - in
     - 1
     - merged result, at most one a cycle
   * - ``hres_kind``
     - in
     - 2
     - 0 insert, 1 remove, 2 replay, 3 reject
   * - ``hres_slot``
     - in
     - 10
     - piece slot, or completing slot for a remove
   * - ``hres_tag``
     - in
     - 16
     - insert, replay, reject
   * - ``hres_opcode``
     - in
     - 2
     - insert, replay, reject
   * - ``hres_pointer``
     - in
     - 24
     - insert
   * - ``hres_location``
     - in
     - 19
     - insert, ``{pair, set1, set0, bank0}``
   * - ``hres_code``
     - in
     - 2
     - merged code, the fold's for a remove
   * - ``hres_blocker``
     - in
     - 10
     - slot to wait on, or forward source
   * - ``hres_offset``
     - in
     - 5
     - forward offset
   * - ``hres_fold_accept``
     - in
     - 1
     - remove, fold result valid for a one-granule waiter
   * - ``hres_fold_slot``
     - in
     - 10
     - remove, echo of the fold slot
   * - ``hres_fold_valid``
     - in
     - 1
     - remove, a fold was requested
   * - ``hres_credit``
     - out
     - 1
     - pulse per freed result place
   * - ``slot_push_valid``, ``slot_push_id``
     - out
     - 1, 10
     - free slot for the prefetch queue, allocated at push
   * - ``slot_pop``
     - in
     - 1
     - the top took a slot from its queue
   * - ``hcpl_valid``, ``hcpl_slot``
     - in
     - 1, 10
     - completion
   * - ``hcpl_credit``
     - out
     - 1
     - pulse per freed completion place
   * - ``rmv_valid``, ``rmv_slot``
     - out
     - 1, 10
     - remove request
   * - ``rmv_location``
     - out
     - 19
     -
   * - ``rmv_fold_valid``, ``rmv_fold_slot``
     - out
     - 1, 10
     - head waiter for the folded replay
   * - ``rmv_credit``
     - in
     - 1
     - the top issued a remove
   * - ``rpl_valid``, ``rpl_slot``
     - out
     - 1, 10
     - replay request
   * - ``rpl_location``, ``rpl_tag``, ``rpl_opcode``
     - out
     - 19, 16, 2
     -
   * - ``rpl_credit``
     - in
     - 1
     - the top issued a replay
   * - ``hdec_valid``, ``hdec_data``
     - out
     - 1, 96
     - decision word
   * - ``hdec_credit``
     - in
     - 1
     - an entry left the top's decision queue
   * - ``init_done``
     - out
     - 1
     - sweep finished
   * - ``busy``
     - out
     - 1
     - a queue is not empty or a walk is pending
   * - ``err_free``, ``err_held``, ``err_duplicate``
     - out
     - 1 each
     - pulse per dropped completion
   * - ``valid_completion``, ``forward_pulse``, ``hold_pulse``
     - out
     - 1 each
     - pulses for the counters

A merged result at the hazard inputs in cycle t gives ``hdec_valid`` at its
outputs by t + 3. The top counts OCCUPANCY itself, from the acceptance of
each command that takes a slot to its retire decision.

Floorplan
---------

Partition outlines follow from the synthesized cell area, the macro area and
the starting utilization, with macros counted in the utilization. Flops count
at the area of their scan twins, since they are swapped after the floorplan.
The plan's estimate was 20,000 cells a partition at about 0.15 um2 a cell. The
figures below are from the synthesis and placement of run record
``r22_removes_without_write_back`` at ``WAYS`` = 10.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - Index bank
     - Hazard
   * - cells, estimate
     - 20,000
     - 20,000
   * - cells, synthesis
     - 13,634
     - 12,727
   * - cell area with scan flops
     - 2,809 um2
     - 2,309 um2
   * - macros
     - 5 of 16.72 x 84.00 um
     - 4 of 16.72 x 42.00 um, 4 of 8.36 x 42.00 um
   * - macro area
     - 7,022 um2
     - 4,213 um2
   * - starting utilization
     - 52%
     - 54%
   * - height
     - (4 x 42 + 53.5 - 12) / 2, on the row grid 104.76 um
     - 2 x 104.76 + 12, on the row grid 221.40 um
   * - width, area over height
     - (2,809 + 7,022) / 0.52 / 104.76, on the grid 180.576 um
     - (2,309 + 4,213) / 0.54 / 221.40, on the grid 54.864 um

The heights come first. The hazard partition stacks four 42 um macros around a
port window, and the two bank rows with the spine between them match its
height, so the spine lines up with the port window. A bank row holds an
upright 84 um macro and the port registers between the macros and the spine.
The widths follow from the areas, snapped to the placement grid. The window
is the one free choice. A bank height must put the top's M8 tie straps (at
3.78 + 5.4 k um from a bank's lower edge) at the same heights in both bank
orientations, which holds at 7.56 + 5.4 n um, and must leave a spine of
11.88 um when the upper row is snapped to the 2.16 um grid, which holds for
odd n. At 53.5 um the window gives 104.76 um, and the die comes out at 2:1
with a north strip of 7.56 um. The first design used 40 um, which with the
grown banks would have left a 2:1 die of 486 x 243 um with a north strip 35 um
deep; a height of 103.68 um left a spine of 10.8 um, and the top's placement
then spilled the nearly-full map into the channels (run record
``r22_removes_without_write_back``).

The die is exactly 2:1 and is sized from the partitions, strips and channels.
Its width is set by the banks, the hazard partition, the channels and a west
column of at least 11 um, which holds a supply strap of each net beside its
edge strap, and half of it leaves a north strip of 7.56 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Across, west to east
     - um
   * - west column (command and register pins, input registers, synchronizers)
     - 13.392
   * - bank, channel, bank, channel
     - 180.576 + 11.664 + 180.576 + 11.664
   * - hazard partition
     - 54.864
   * - east strip (decision queue and output register)
     - 5.184
   * - die width
     - 457.92

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Down, north to south
     - um
   * - north strip (completion input register)
     - 7.56
   * - bank, spine, bank, or the hazard partition
     - 104.76 + 11.88 + 104.76 = 221.40, the hazard partition's height
   * - die height
     - 228.96

Every channel is below the 12 um allowed: 11.664 um between partitions and
11.88 um for the spine. The die of the first design was 432 x 216 um, and its
die-area goals are listed against these outlines in signoff/pending.

.. code-block:: text

    north strip: completion pins and input register
    +---+---------+----+---------+----+----------+---+
    |   | u_bank0 | ch | u_bank1 | ch |          |   |
    |   +---------+----+---------+----+          |   |
    | W |   spine, crossbar, merge    | u_hazard | E |
    |   +---------+----+---------+----+          |   |
    |   | u_bank2 | ch | u_bank3 | ch |          |   |
    +---+---------+----+---------+----+----------+---+
    south strip: clk at the lower channel, resets, scan

Each bank holds its macros upright in facing pairs (``MY`` then ``R0``), so
the pin edges of a pair face a compare channel for four ways. With five macros
at ten ways, the fifth faces a channel of its own at the east edge. The valid
array (its flops, its read select up to the register of the bits read, and
the clock and enable gates in front of the flops) is a placement group in a
region along the bank's east edge, sized from its cell area at the placement
density (20.3 um of the 32.3 um channel), so that the fifth macro's capture and
compare keep the rest of the channel. Only the set, the bits read and the bits
written cross from it to the compare. The bank's ports are on the edge facing
the spine, and a halo runs along each macro pin edge. The hazard partition
stacks its slot table macros on its east side facing west and its link macros
on its west side facing east, two above and two below a port window of 53.5 um
level with the spine. The clock trunk climbs the
channel between the west and east banks from the south edge.

Partitions route signals on M2 to M5 and have their supply pins on M5 straps.
M1 holds only the cells' pins and rails. The top routes signals on M2 to M7,
crossing partitions on M6 and M7, and carries power
on M8 and M9.

Clocking
--------

``core_clk`` reaches all flops through one tree, with at most 600 ps of
insertion from the ``clk`` port and at most 100 ps of skew between flops. Each
partition builds its own tree to a fixed internal insertion delay, and the top
drives the partition's clock pin that much earlier than its own flops. The top
reads the partition's spread from its routed clock report and aligns the
middle of that spread, not its mean, with the middle of its own flops, so that
a wide partition spread does not set the flat skew alone.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Level
     - Insertion at SS
     - Skew share
   * - partition, clock pin to flops
     - 200 ps planned, fixed once the partition's tree is built
     - 40 ps inside a partition
   * - top, ``clk`` port to partition clock pins
     - top flop insertion less the partition's own, at most 400 ps
     - 40 ps across partition pins and top flops
   * - between levels
     -
     - 20 ps, because partition and top trees scale differently between SS
       and FF
   * - whole tree
     - at most 600 ps
     - at most 100 ps

SRAM clock pins are tapped 40 to 75 ps ahead of the flops that drive them at
SS, because the macros need 50 ps of hold on all input pins. The taps are left out
of the flop skew. The advance also gives the 218 ps macro read (240 ps with
the 10% derate on the typical-only view) more room into the pin-row capture
flops.

The advance shrinks with the tree delay to about 30 ps at FF. The hold slack
on an SRAM input at FF is the driving flop's clock-to-Q (35 to 45 ps for a scan
flop) plus the advance, less the macro hold and the 10 ps hold uncertainty.
This gives 35 + 30 - 50 - 10 = 5 ps up to 45 + 30 - 50 - 10 = 15 ps before OCV
and wire delay, about 10 ps. The tap is set from FF hold and SS setup together
in the first clock-tree run, which records hold at FF on all SRAM input pins
(design review, R12). The macro timing comes from a typical-only model, so
these figures are estimates.

The clock stage aims each tap chain at 60 ps. A chain is a whole number of
BUFx12 stages every 50 um from the tree net whose arrival comes nearest, with
its first stage at that net, so that the tree net carries no more than a
stub. The routed taps land between 8.8 and 87.6 ps ahead at SS and between
-0.5 and 45.3 ps at FF (``r25_decision_stalls``). The low end is the hazard
partition's slot table macro 3, whose tap at FF arrives level with its flops.
The plan takes that range rather than the 60 ps aim, because the SRAM pins
hold it at both ends: the worst hold on any SRAM input at FF is 24.2 ps in the
bank and 26.5 ps in the hazard partition (that macro's ``ce_in``), with none
under 10 ps, and no setup path into or out of a macro is among the worst that
the final stage reports for either partition at SS.

``reg_clk`` clocks only the register port flops in the west column. The
address, write flag and write data are captured on ``reg_clk`` as ``reg_req``
rises, and the read data is loaded before ``reg_ack`` rises. Request and
acknowledge cross through two-stage synchronizers. The core samples the
captured fields only after the synchronized request and the port samples the
read data only after the synchronized acknowledge, so those paths carry held
data under a written maximum delay, shorter than the two synchronizer stages.
The port also keeps a ``reg_clk`` copy of the core reset, asserted with
``rst_n`` and released two ``reg_clk`` edges after it. While the copy is
asserted, the acknowledge synchronizer is held in reset and its output is
ignored, so an access in flight across a core reset, or raised before ``clk``
first runs, waits and is performed again after the release.

Both resets assert asynchronously and deassert through ``ocu_reset_sync``.
All other flops reset synchronously, because the ASAP7 scan flop has no
asynchronous reset. Reset sequencing and scan are given in the integration
notes (Jersey-OCU integration notes, Resets and Scan).

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Count
     - Each
     - Total
   * - ``fakeram_256x128``
     - 20
     - 3.0 mW
     - 60 mW
   * - ``fakeram_256x64``
     - 4
     - 2.0 mW
     - 8 mW
   * - ``fakeram7_256x32``
     - 4
     - 1.5 mW
     - 6 mW
   * - all
     - 28
     -
     - 74 mW

A bank draws 15 mW of macro power and the hazard partition 14 mW. Logic power
comes from the activity of the testbench workload run.

The static drop limit is 2% per rail, VDD and VSS each. A partition cell sees
the drop of the top grid from the bumps to the partition's M5 pins and then
the drop inside the partition, so the two add. The limit is split as 1.4%
for the top, via stacks included, and 0.6% inside each partition, 9.8 mV and
4.2 mV at 0.7 V.

Sheet and via resistances are those of the sign-off grid check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Element
     - Resistance
     - Per unit
   * - rail, M1 and M2 of 18 nm in parallel
     - 1.268 and 0.832 ohm a square
     - 28 ohm/um
   * - M5 strap, 0.12 um
     - 0.463 ohm a square
     - 3.9 ohm/um
   * - M8 or M9 strap, 1.6 um
     - 0.401 ohm a square
     - 0.25 ohm/um
   * - rail stack M2 to M9, four cuts a level
     - 17.2, 17.2, 11.8, 11.8, 8.2, 8.2, 6.3 ohm a cut
     - 20 ohm
   * - rail stack M2 to M5, bank, two or three cuts
     - 17.2, 17.2, 11.8 ohm a cut
     - 20 ohm

Partition grid
~~~~~~~~~~~~~~

Each partition has rails on M1 and M2 and strap pairs on M5 every 10.8 um,
0.12 um wide. The macros' M4 pins join the straps over them. In the bank, the
clock taps and address buffers gather in the rows along each macro's pin edge,
where a regular strap can be 7 um away along 28 ohm/um of rail. Each pin edge
therefore gets a strap pair of its own just inside its rows, placed from the
macros' pins. Its stacks take M3 and M4 tracks where the pins' wires turn into
the channel, so they stand on one row pair in two, and the clock stage adds
the stacks of each tap buffer's own two rails once the taps are placed. Below
the macros, where the rows carry the wires between the channels, these straps
end.

The straps are the partition's supply pins, but its abstract shows them only
where the top's M8 straps of the same net cross them (below), each pin as
tall as the M8 strap. The top feeds a strap through the stack at every such
crossing, and the sign-off grid check of the top draws a partition's current
at the middle of each of its pins. A whole strap as one pin would put all of
its current onto the one stack nearest its middle. A crossing that not every
placement of the partition has (a bank stands both upright and mirrored), or
where a strap ends under the M8 strap, gives no pin. The bank then has 347
VDD and 363 VSS pins, the hazard partition 228 and 234.

Top grid
~~~~~~~~

The bumps are 16 um pads on a 43.2 um array, VDD and VSS alternating like a
chessboard, and each pad feeds the M9 straps of its net that run under it, over
its whole length. The M9 straps are 2 um wide and alternate every 5.4 um. The
array is centred on the die and stands 2.7 um off the straps, so that each pad
lies between two straps and covers two straps of each net. The chessboard
starts with VSS at the south-west corner, which gives the column over the
hazard partition, the densest load, three VDD bumps of five. On the routed top
of RTL freeze 2 (``r23_closure``), pads centred on a strap covered one VDD
strap and two VSS straps, and VDD dropped 1.99% against the top's 1.4%; with
the array centred and off the straps, the other phase of the chessboard left
VDD at 1.39% and VSS at 0.84%, and this one 1.22% and 1.11%. Over each partition, M8 straps 1.35 um
wide, VSS and VDD alternating every 2.7 um, join the partition's M5 pins by
stacks of four rows of cuts, which keep the M6 pieces inside the 0.64 um that
M6 allows across its direction, and meet every M9 strap of their net. Wider M8
straps at this pitch break the 1.0 um spacing that M8 wants beside a wide
strap. The first VSS strap stands 3.24 um above a bank's lower edge, so that
a mirrored bank has its straps at the same heights, and 1.62 um above the
hazard partition's, so that no strap crosses its upper edge; an M8 strap that
would cross a partition's upper or lower edge meets no pin and is left out.
The M8 straps' edges lie midway between rails.

The top's own cells have rails on M1 and M2. They reach every second M9 strap
of a net by stacks of four cuts a level, 0.4 um wide, so that the spine keeps
its M3 to M7 tracks, and the pin windows of the spine keep no stacks. A pin
window's rails then run some 40 um without a stack, and the clock buffers and
gates there, which switch every cycle, dropped 1.3% along them. The clock
stage therefore gives each clock buffer and gate in a pin window a stack of
each net on its own two rails at the nearest M9 strap of the net, 67 stacks
for 53 cells. The partitions cut the rails, so the rows of a strip beside or
between partitions reach only the straps above the strip. Each strip therefore
gets a strap at each partition edge beside it, just inside its rows, VSS at a
partition's east edge and VDD at its west edge, and M8 patches tie it to every
M8 strap of its net on the partition. In the 5.2 um strip between the hazard
partition and the die edge, the VDD strap stands at the die edge, where M8
patches of VDD would cross the stacks of the VSS strap. The VSS strap there
runs on M8, with its patches and its stacks ending on it, and M9 patches tie
the VDD strap to the hazard partition's last VDD strap. Where a rail outside
the pin windows lies more than 10.8 um from a stack of its net, an M9 strap
takes stacks there.

The top's own cells draw 5.3 mW at the typical corner (power report of the
whole run ``r11_signoff``), 7.6 mA on each rail, of which 4.4 mA in the spine,
1.9 mA in the channel between the bank columns, 0.6 mA beside the hazard
partition, 0.5 mA in the east strip and 0.3 mA in the west column. The drop
splits into the rails, the stacks and the straps:

* Rails: the spine carries about 0.54 uA for each um of rail, and a rail fed
  from both ends over L um drops 0.54 uA x 28 ohm/um x L^2 / 8, 0.9 mV for a
  stack of its net every 21.6 um and 3.0 mV across a 40 um pin window. A
  clock buffer draws far more than its share of rail, which the stacks at the
  clock cells cover.
* Stacks: one stack feeds 21.6 um of rail, 12 uA through 20 ohm, 0.2 mV.
* Straps: an M9 strap of the spine gathers 0.13 mA and carries it at most
  43 um to a bump of its net at 0.2 ohm/um, 0.6 mV.

Together they stay under 5 mV, half of the top's 9.8 mV. The partitions draw
far more. The grid check charges each partition with its own run's power,
the hazard partition's 36 mW being 51 mA on each net. Spread over its 228 VDD
pins, that is 0.22 mA a pin, 1.6 mV through a four-row stack of 7 ohm from
M5 to M8. An M8 strap gathers the pins of some six M5 straps, 1.3 mA, and
carries it at most 5.4 um at 0.30 ohm/um to an M9 strap of its net, under
1 mV. The rest is the M8 and M9 mesh between the partition and the bumps
nearest to it. With one pin a strap, as in
``r14_closure_run``, the same current took 8.5 mA a pin through one stack and
a um of M5, 94 mV. The grid check's worst drop in the freeze run is 1.38%
on VSS (9.6 mV, at a register of the west column) and 1.12% on VDD (7.8 mV,
at a clock buffer of the east strip), and the partitions' supply pins reach
1.05% (a bank, VDD) and 0.81% (the hazard partition, VDD) (``r18_freeze_run``,
from the grid check's voltage files). The top's own
cells, not the partitions, now set the figure, and the rail estimate above
(under 5 mV) leaves out that the top's cells gather in the register port and
along the clock cells rather than spreading evenly.

Timing budgets
--------------

At SS, 0.63 V and 100 C, a cycle of 1,250 ps less 40 ps of setup uncertainty
leaves 1,210 ps, and the 5% derate leaves about 1,150 ps of path delay.

The bank loop is the tightest path. It runs from the bypass registers through
a 3:1 select, whose select is decoded from the set match a cycle earlier, to
the tag, overlap and cover compares, the age select, the free-way pick and the
merged-row register. It closes in one cycle by architecture and is planned at
1,000 ps at placement, which leaves 150 ps of the 1,150 ps for routing and the
built clock tree.

Every partition port is registered inside its partition, so a wire across the
top runs from one flop to the next and has the cycle to itself, apart from
short stubs inside the partitions. A partition keeps a fixed 250 ps, a fifth
of the cycle, for its side of every port, and the rest is the outside delay on
its abstract.

.. list-table::
   :header-rows: 1
   :widths: 26 24 24 26

   * - Partition port
     - Outside (external delay)
     - Inside
     - Inside after uncertainty and derate
   * - input, pin to first flop
     - 0.8 x 1,250 = 1,000 ps
     - 0.2 x 1,250 = 250 ps
     - (250 - 40) x 0.95 = 200 ps
   * - output, flop to pin
     - 1,000 ps
     - 250 ps
     - 200 ps

The top side then has (1,000 - 40) x 0.95 = 912 ps for its own flop and the
wire, in either direction. The longest spine run, about 250 um on M6 and M7
with repeaters, is planned at 200 ps.

The top ports take their budgets from the requirements, measured from the mean
clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 20 34

   * - Top port
     - Outside
     - Inside
     - Inside after uncertainty and derate
   * - command in, ``cmd_ready`` out
     - 500 ps
     - 750 ps
     - (750 - 40) x 0.95 = 674 ps
   * - completion in, ``cpl_ready`` out
     - 550 ps
     - 700 ps
     - 627 ps
   * - decision out, ``dec_ready`` in
     - 625 ps
     - 625 ps
     - 556 ps
   * - register port, on ``reg_clk``
     - 4 ns
     - 6 ns
     - 5,662 ps

Sizing
------

``WAYS`` is even, because two ways share one macro word. It moves size more
than anything else, and the requirements accept 6 to 10. After the first
synthesis it is set to the value whose full cell count comes nearest 112,000.
The floorplan and the macro power are then derived again for that value.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * -
     - 6 ways
     - 8 ways
     - 10 ways
   * - macros per bank
     - 3
     - 4
     - 5
   * - SRAMs in all
     - 20
     - 24
     - 28
   * - tracked ranges
     - 6,144
     - 8,192
     - 10,240
   * - macro area per bank
     - 4,213 um2
     - 5,618 um2
     - 7,022 um2
   * - macro power
     - 50 mW
     - 62 mW
     - 74 mW
   * - bank cells, synthesis
     - 5,671
     - 7,436
     - 9,200
   * - hazard cells, synthesis
     - 12,868
     - 12,868
     - 12,783
   * - top cells, synthesis
     - 12,194
     - 12,194
     - 12,799
   * - full cell count, synthesis
     - 47,746
     - 54,806
     - 62,382

The counts come from the synthesis runs of record ``r01_sizing``; the hazard
and top counts at 6 and 8 ways are those of the 8-way run, since neither
depends on ``WAYS`` beyond a few bits, and the 10-way column is from
``r05_ways_ten``. Ten ways come nearest 112,000 and are built, with 28 SRAMs.
After placement, with scan flops, repair buffers and port buffers, the 10-way
design holds 10,379 cells a bank, 14,116 in the hazard partition and 15,290 at
the top, 70,922 in all, plus 19,077 tap cells.

The count stays about 49,600 cells (44%) short of the estimate at synthesis,
and 41,100 (37%) after placement.

The estimate allowed 20,000 cells a bank, but a bank of the first design held
about 2,300 flops (the captured row, two bypass rows and the pipeline) and a
compare of ten ways that synthesizes to about 7,000 gates. Release 2 keeps the
valid bits in flops (see Index), 2,560 more flops a bank with their per-set
clock gates and read select, and a bank synthesizes to 13,634 cells, the
hazard partition to 12,727 and the top to 12,869, 80,132 in all (run record
``r22_removes_without_write_back``), 28% short of the estimate. Nothing was
added or cut to move the count.

Verification
------------

The ordering and replay rules are model-checked before their RTL. Two Murphi
models run under ``make model``, outside CI, at the smallest sizes at which
requests collide. The message model covers pieces, decisions, completions,
replays and retires, and treats any message that a state does not expect as an
error. The pipeline model follows the bank and hazard pipelines cycle by cycle,
with their tables, the bypasses, the folded replay, the nearly-full hold, the
walk queue and the stalls given here. Both check ownership of slots and
buffers, forward data, decision order and deadlock. What each model leaves out
is recorded with it, and each counterexample becomes a testbench case.

A reference model computes the decision function of the interface, with the
window in which a completed piece may still count. The self-checking top-level
testbench is written from the interface by someone other than the RTL's
author, and compares each decision with the reference model. Its runs are the
workload run, which measures throughput and gives the activity for power, and
the one-bank throughput, read-then-write, latency, forwarding, holds, full set,
errors, reset and register runs. Mutants run from the first landing whose
testbench passes, and coverage from RTL freeze on.

Mutant survivors
~~~~~~~~~~~~~~~~

Sign-off's mutant check runs the top-level bench and, as extra benches, twelve
directed cases of the cases testbench at every level of both revisions and the
bank's unit testbench at the bank. A release run counts the top-level bench
alone. The runs of ``r25_decision_stalls`` leave these survivors, none of
which any bench that the check runs kills. A killing test below was seen to
fail on a copy of the RTL with the mutant made by hand, with the design's own
assertions off, and to pass on the RTL.

The unit testbench of the record pipeline (``make sim-units``, seeds 1 to 3)
drives result, check and walk groups at the pipeline's ports. It checks every
read against a reference copy of the records and links, that groups granted
in one cycle need different macros and at most one decision (Result
processing), and that under a steady conflict on one macro neither side is
refused more than twice in a row. The bank's unit testbench checks every bank
output against a reference copy of its sets. The formal checks (``make
formal-survivors``) compare the module with a mutated copy under the inputs
that its neighbours give it, and each was also run on a changed copy that it
must reject.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Draw, mutant
     - Change
     - Outcome
   * - top, all 7
     - bank 1's compare of a remove's first bank takes 0 for the constant 1
     - Equivalent. Bank 1 then takes the other set field only when the first
       granule is in bank 0 or 1, where a location word names one set in both
       fields. Proved by ``make formal-survivors`` for the spine with the
       location rule, and the rule for every command word of the splitter.
   * - top, all 27
     - bank 3's reset synchronizer output not reset
     - Argued equivalent, not proved. Bank 3 enters reset one edge after
       ``rst_n`` falls and leaves it on the same edge as the other levels. With
       ``rst_n`` low for at least 4 cycles, every reset flop of the bank is
       still reset.
   * - top, all 31
     - bank 0's valid array reset stuck at 0
     - Not killed at the top. Valid bits of bank 0 outlive a core reset. The
       bank's unit testbench kills the same fault at the bank (``res_used``
       after a reset in mid-traffic). A case that fills a set before a core
       reset and refills it after would show it at the ports, and is not
       written.
   * - top, control 98
     - bank 1's sweep counter bit 3 read inverted
     - Equivalent. The sweep still writes every row once and ends in the same
       cycle. Proved by ``make formal-survivors`` (bounded from any reset
       state, unbounded after the sweep).
   * - top, control 100
     - the record pipeline's background turn never set
     - Killed by the record pipeline's unit testbench ("result refused 3 cycles
       in a row"), which the check does not run.
   * - hazard, all 8
     - the partition's reset synchronizer's first stage not reset
     - Argued equivalent, not proved, as top 27.
   * - hazard, all 16
     - the background turn always cleared
     - Killed by the record pipeline's unit testbench.
   * - hazard, all 17
     - the link macros not enabled during the sweep
     - Not killed. The link words are not cleared after reset. Every link word
       is written when its piece is inserted, before any read, so no output is
       expected to change; not proved.
   * - hazard, all 19
     - the stage's blocker write flag stuck at 1
     - Killed by the record pipeline's unit testbench.
   * - hazard, control 96
     - a release with verdict forward never split into two passes
     - Not killed. The decision rules never give a release the verdict
       forward (Jersey-OCU interface, Decision rules).
   * - hazard, control 100
     - the completion check ignores its remove credits
     - Not killed. It needs more than four removes waiting at the top, which
       no bench reaches; not analysed further.
   * - bank, all 3
     - the macro enable stuck at 1
     - Not killed. It costs power only.
   * - bank, control 94
     - no macro write during the sweep
     - Not killed. The valid flops, which the reset clears, decide which ways
       count, so the rows are never read uncleared.
   * - bank, control 98
     - ``found`` stuck at 1
     - Not killed. Under legal traffic every remove and replay finds its
       entry, so ``res_found`` is 1 anyway.
   * - bank, control 106
     - the overflow flag's kind test inverted
     - Killed by the bank unit testbench's full-set run, which inserts into a
       full set and stays out of sign-off. Under legal traffic the flag
       never rises.

RTL freeze
----------

The RTL was first frozen at commit 83b5449, with line and branch coverage at
99.8% and 99.7% and coverage in every CI run. From then on an RTL change needs
a reason from a report, a review or a failing test, given in its commit.

RTL freeze 2 is the merge of the removes without a row write-back (run record
``r22_removes_without_write_back``), taken for the one-bank goal that the
first design missed with every row written back on every transaction. Its
reason is the pending goal rows and the review of the change (design review,
Removes without a row write-back). From it on, the same rule holds.

Netlist freeze
--------------

The netlists and layouts of the clean run ``make signoff`` from a clean
checkout of commit 97cd3e1 with an empty build folder (run record
``r21_clean_run``) are frozen, and are the base of the ECO. Its bank and
hazard partition are byte for byte those of the earlier freeze run
(``r18_freeze_run``, at commit 6908ecd). Its top was laid out again after the
west column's supply, the post-route hold repair, the partitions' abstracts
and the top's port nets changed (``r19_top_repair_and_west_column``). That
freeze is the base of release 1.2, which rebuilds from its own commit.

RTL freeze 2 starts a new base. Its netlists and layouts, from ``make
signoff`` on a clean checkout of commit 5b87b89 with an empty build folder,
are frozen and are the base of the zero-fill ECO of release 2.0 (run record
``r24_release_2``). Every level signed off there with ``--release``, and the
release run on commit 4c9110e, whose later commits change no input of a
layout, rebuilt them from the same sources.

ECO
---

The ECO revision gives a read that one outstanding trim fully covers the
zero-fill verdict instead of a hold (Jersey-OCU interface, Zero-fill
revision). The synthesis figures of this paragraph are those of release 1.2,
on the first design's bank. The patch applies unchanged to the RTL of freeze
2, whose bench runs pass in the zero-fill revision, and its layout is redone
on the new base, with the figures given at the end of this section. It
changes only ``ocu_bank_type_decode`` in the bank, where a
covering trim entry gives zero-fill for a read. The cover check that the
forward already uses serves the trim as well, so each way gains a few gates
for its class and no flop. Synthesized alone, the type decode grows from 29
to 33 cells, four a way and 40 at ten ways. The whole bank synthesizes to
9,177 cells against 9,084, with the same 2,356 registers, because synthesis
also restructures the compare around the changed decode. The change is
applied by script to the routed bank with macros, clock tree and ports
frozen, at most 150 cells added and 400 moved. The top and the hazard
partition pass the verdict through unchanged, as given under Merge at the top
and Result processing.

The frozen RTL stays as it is, so that make rebuilds the base database. The
change is a patch in ``eco/``, which make applies to a copy of ``rtl/`` under
``build/eco/rtl``. The design files in ``eco/designs`` name that copy and run
the testbench with ``+revision=zero_fill``. The patched bank is synthesized
on its own, with the bank's constraints and synthesis script, to
``build/eco/ocu_index_bank/synth.v``. The reference model and the message
model take the revision as an option, and ``make model`` checks both
revisions (Protocol models).

The layout of the change is a stage of its own on the routed base bank
(``flow/ocu_index_bank/eco.tcl``, ``make eco-final``). Synthesis rebuilds the
logic behind many endpoints, so the patch is found by function:
``flow/eco_cones.py`` compares the routed base netlist with the patched
synthesis, proposes equal nets by simulation and proves each pair with a
solver, and copies only the logic that differs into the one changed register
input, ``u_pipeline.res_code[0]``: 66 gates and 23 inverters on the first
design's bank, 72 gates and 21 inverters on the bank of RTL freeze 2. The
stage reads the base database, places the new cells with every base cell
held, repairs the slew and the setup that the change breaks, puts back every
base cell that the repair resized or moved off the paths that the patch made
late, reroutes the nets that it touched, reads the constraints again on the
global routes and on the extracted wires, as the base stages do, repairs on
the routes where extracted timing still misses, fills, extracts and writes
the database, the GDS and the views. On the bank of RTL freeze 2 it added 101
cells, moved 12 and resized 91, against the goals of 150 added and 400 moved,
routed 436 nets again with no router violation and ended at +0.31 ps of setup
at SS and +6.22 ps of hold at FF on its own extraction, so the repair on the
routes did not run (``r24_release_2``). No flop is added, so no clock leaf or
scan chain changes. The top keeps its own layout and takes the revised bank by its
abstract and GDS (``make eco-top``). Equivalence of the routed revised bank
to its patched RTL is proved by the sign-off command and by the project's
equivalence job (``make eco-equivalence``).
