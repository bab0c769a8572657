Jersey-OCU interface
====================

Jersey-OCU sits in the SSD controller front end between the host command
splitter and the flash back end. It receives pieces of host commands, checks
the block range of each piece against the pieces still outstanding, and answers
each piece with a decision. A piece is issued to the back end, forwarded from
the buffer of an outstanding write that covers it, or held until the pieces it
conflicts with have completed. The back end reports each finished piece on the
completion port. This retires the piece and can release held pieces. A register
port on its own clock carries control, status, error flags and counters.

Both revisions are described here. The base revision never produces the
zero-fill verdict. The ECO revision gives it to a read that an outstanding trim
fully covers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 9 64

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz (1.25 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously. Held low for at least
       4 ``clk`` cycles with ``clk`` running.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - Register port reset, active low, asserted asynchronously. Held low for
       at least 4 ``reg_clk`` cycles with ``reg_clk`` running.
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - Command offered
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - Unit takes a command
   * - ``cmd_data``
     - in
     - 128
     - ``clk``
     - Command word
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - Decision offered
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - User takes a decision
   * - ``dec_data``
     - out
     - 96
     - ``clk``
     - Decision word
   * - ``cpl_valid``
     - in
     - 1
     - ``clk``
     - Completion offered
   * - ``cpl_ready``
     - out
     - 1
     - ``clk``
     - Unit takes a completion
   * - ``cpl_slot``
     - in
     - 10
     - ``clk``
     - Slot of the completed piece
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Register access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Byte address. Bits [1:0] are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, held low in functional operation
   * - ``scan_in``
     - in
     - 12
     -
     - Scan chain inputs, ignored in functional operation
   * - ``scan_out``
     - out
     - 12
     -
     - Scan chain outputs

The scan chains are listed in the integration notes (Jersey-OCU integration
notes, Scan), and port timing in the same notes under Port timing.

Transfers
---------

Commands, decisions and completions use valid/ready links on ``clk``. A
transfer happens on a rising edge of ``clk`` where valid and ready are both
high. The source raises valid together with its data and keeps both unchanged
until the transfer. The unit may hold ``cmd_ready`` and ``cpl_ready`` low for
any number of cycles. Once the unit raises ``dec_valid``, it keeps
``dec_valid`` high and ``dec_data`` unchanged until the transfer.

Command word
------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Values
   * - [1:0]
     - opcode
     - 0 read, 1 write, 2 trim, 3 reserved
   * - [6:2]
     - block count minus one
     - 0 to 31, for 1 to 32 blocks
   * - [54:7]
     - LBA
     - first block, in 4 KB blocks
   * - [78:55]
     - buffer pointer
     - in 4 KB units. Used for writes and carried for all opcodes.
   * - [94:79]
     - piece tag
     - returned in the decisions for the piece
   * - [127:95]
     - reserved
     - ignored

A piece covers blocks ``lba`` to ``lba + count - 1`` modulo 2^48, so the LBA
space wraps and block 2^48-1 is adjacent to block 0. A granule is 32 aligned
blocks, numbered ``g = lba[47:5]``. A piece covers granule ``g`` and, when
``lba[4:0] + count`` exceeds 32, granule ``g + 1`` modulo 2^43 as well.

The index keeps granule ``g`` in bank ``g[1:0]`` and set
``g[9:2] xor g[17:10]``, and a set holds up to ``WAYS`` pieces (CONFIG). The
mapping is seen at the ports only through the nearly-full stall described under
Special cases, and through the latency condition under Order and timing.

Decision word
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Values
   * - [1:0]
     - verdict
     - 0 issue, 1 forward, 2 hold, 3 zero-fill (ECO revision only)
   * - [2]
     - release
     - 1 in a release decision
   * - [3]
     - reject
     - 1 for a command with the reserved opcode
   * - [13:4]
     - slot
     - slot of the piece, 0 to 1023
   * - [29:14]
     - piece tag
     - from the command
   * - [31:30]
     - opcode
     - from the command
   * - [55:32]
     - forward pointer
     - buffer pointer of the source write. Zero unless the verdict is forward.
   * - [60:56]
     - forward offset
     - first block of the read within the source write, 0 to 31. Zero unless
       the verdict is forward.
   * - [61]
     - retire
     - 1 in a retire decision
   * - [95:62]
     - zero
     -

A decision is one of four kinds.

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 10 10 10 28

   * - Kind
     - Sent
     - Verdict
     - Release
     - Reject
     - Retire
     - Slot, tag, opcode
   * - first
     - once for each accepted command with opcode 0 to 2
     - issue, forward, hold, zero-fill
     - 0
     - 0
     - 0
     - of the piece
   * - reject
     - once for each accepted command with the reserved opcode, in place of
       its first decision
     - issue (0)
     - 0
     - 1
     - 0
     - slot 0, tag from the command, opcode 3
   * - release
     - once for each piece whose first decision was hold, when it is released
     - issue
     - 1
     - 0
     - 0
     - of the piece
   * - retire
     - once for each valid completion, after the piece has been removed and
       its slot freed
     - issue (0)
     - 0
     - 0
     - 1
     - of the completed piece

A reject decision names no piece, and its slot field is 0.

Decision rules
--------------

A piece is outstanding from its acceptance until the unit has processed its
valid completion, which the unit reports with the retire decision. Pieces with
the reserved opcode are never outstanding. The rules compare a piece P only
with outstanding pieces accepted before it whose block ranges overlap P's,
block by block. A piece accepted later never blocks an older one.

* A read never waits for a read.
* A write or a trim is issued when no older overlapping piece is outstanding,
  and held otherwise.
* A read is issued when no older overlapping write or trim is outstanding.
  Otherwise, in each granule of the read, the youngest older write or trim that
  overlaps the read in that granule is found. The read is forwarded from write
  W when, in each of its granules, that piece exists, is a write, covers all
  blocks of the read in the granule, and is the same write W in both granules.
  In any other case the read is held.
* A forwarded read carries W's buffer pointer and the offset
  ``P.lba - W.lba`` modulo 2^48, which is always 0 to 31. W may itself be held.
* In the ECO revision, the read rule also applies with trim in place of write,
  and gives the zero-fill verdict (see Zero-fill revision).

A held piece is evaluated again whenever a piece it waits on is removed, by the
same rules and against the pieces outstanding at that time. It stays held,
without a new decision, while any older conflicting piece remains outstanding.
When none remains, it receives its release decision with verdict issue.

A forwarded or zero-filled read keeps its slot until its own completion. It
blocks nothing extra, because reads never wait for reads, but it still holds
later writes and trims over its blocks.

Completions
-----------

The back end sends one completion for each piece that has a final verdict,
which is a first decision of issue, forward or zero-fill, or a release
decision. A valid completion ends the piece. The unit removes it, which can
release held pieces, frees its slot and then sends the retire decision. A
completion names a slot, so it must not be sent for a held piece, for a
rejected command or twice for one piece. Such completions are accepted and
dropped (see Completions that are not valid).

The forward pointer names the buffer of a write. The user must keep that buffer
until both of the following have happened:

* the write's retire decision has been transferred,
* every read forwarded from the write has completed.

No decision that forwards from a write is sent after that write's retire
decision.

Zero-fill revision
------------------

The ECO revision answers a read that one outstanding trim fully covers with
the zero-fill verdict, where the base revision holds the read until the trim
has completed. The user answers such a read with zeros. The ports, the
decision word, the registers, completions and the order and timing rules are
the same in both revisions.

The verdict of a read P comes from its deciding pieces, one for each granule
of P. The deciding piece of a granule is the youngest outstanding write or
trim that is older than P and overlaps P in that granule, as for a forward.
Reads are never deciding pieces, and older writes and trims beneath the
deciding piece do not count.

.. list-table:: Verdict of a read
   :header-rows: 1
   :widths: 52 24 24

   * - Deciding pieces
     - Base revision
     - ECO revision
   * - none in any granule of P
     - issue
     - issue
   * - one write W in every granule of P, covering all blocks of P in each
     - forward from W
     - forward from W
   * - one trim T in every granule of P, covering all blocks of P in each
     - hold
     - zero-fill
   * - any other combination
     - hold
     - hold

Other combinations include a granule with no deciding piece beside one that
has one, a deciding piece that covers only part of P's blocks in its granule,
two different trims or writes in the two granules, and a write in one granule
with a trim in the other. The trim T may itself be held, so the zero-fill
decision can leave before T's release.

A zero-filled read names no buffer. Its decisions carry pointer and offset
zero, the buffer rule under Completions does not apply to it, and the trim's
own decisions place no condition on the user. Otherwise it is handled like a
forwarded read. It is outstanding until its valid completion, which the back
end must send, it keeps its slot until then, and it holds later writes and
trims over its blocks.

.. list-table:: Decisions of a zero-filled read
   :header-rows: 1
   :widths: 22 18 12 12 12 12 12

   * - Decision
     - Verdict
     - Release
     - Reject
     - Retire
     - Pointer
     - Offset
   * - first
     - 3 (zero-fill)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - retire, after its completion
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0

A release decision never has verdict zero-fill. For a held read to be
zero-filled later, the trim T that would then decide every granule must have
been outstanding at the read's first decision. In a granule that caused the
hold, T either does not overlap the read, and never will, or a younger write
or trim over the read's blocks decided. Those blocks lie inside T, so that
piece waits for T and is removed only after T. A held read whose covering
trims complete while it waits is therefore released with verdict issue, once
the last piece that holds it has been removed.

No counter counts zero-fill. FORWARDS counts forwards only and HOLDS counts
first decisions with verdict hold, so a covered read that adds one to HOLDS in
the base revision adds nothing in the ECO revision.

The cases below give the decisions of a read R when every completion is sent
well after the decisions it depends on, so that no piece falls in the window
of Pieces that meet. Granule 0 holds blocks 0 to 31 and granule 1 blocks 32 to
63. The older pieces are accepted in the order listed and are all outstanding
when R is accepted. Each is completed after R's first decision, as soon as it
has a final verdict.

.. list-table:: Zero-fill cases
   :header-rows: 1
   :widths: 30 12 29 29

   * - Older pieces
     - Read R
     - Base revision
     - ECO revision
   * - trim 0 to 31
     - 8 to 15
     - hold, released with issue after the trim's completion
     - zero-fill
   * - trim 16 to 47
     - 28 to 35
     - hold, released with issue after the trim's completion
     - zero-fill
   * - write 0 to 31, then trim 8 to 15, which is held on the write
     - 8 to 11
     - hold, released with issue after the trim's completion
     - zero-fill, while the trim is held
   * - trim 0 to 31, then write 8 to 15, which is held on the trim
     - 8 to 15
     - forward from the write
     - forward from the write
   * - trim 0 to 31, then write 8 to 11, which is held on the trim
     - 8 to 15
     - hold, released with issue after the write's completion
     - as base
   * - trim 0 to 31
     - 28 to 35
     - hold, released with issue after the trim's completion
     - as base
   * - trim 0 to 31, trim 32 to 63, completed in either order
     - 28 to 35
     - hold, released with issue after the second trim's completion, with no
       decision for R in between
     - as base
   * - trim 0 to 31, write 32 to 63, completed in either order
     - 28 to 35
     - hold, released with issue after the second completion
     - as base
   * - trim 0 to 31, then read 8 to 15
     - 8 to 15
     - hold, released with issue after the trim's completion
     - zero-fill, like the first read

A write of block 8 accepted after R in the last row is held in both
revisions, and released with issue once the trim and both reads have
completed.

Order and timing
----------------

* First decisions, reject decisions included, leave in the order the commands
  were accepted. Release and retire decisions are placed between them.
* The decisions of one piece leave in the order first, release (if held),
  retire.
* A release decision and the retire decision of the piece that held it may
  come in either order.
* The unit has 1,024 slots. A slot is allocated when a command is accepted and
  freed just before the retire decision of its piece, after which the slot can
  appear in the first decision of a new piece. The choice of a free slot is the
  unit's. When all slots are allocated, commands wait and ``cmd_ready`` goes
  low.
* With ``dec_ready`` held high, a first decision transfers at most 14 ``clk``
  edges after the edge that transferred its command when the command meets
  the latency condition below. For example, commands to one bank transferred
  at edges 0, 3 and 4 with nothing else in flight receive their first
  decisions at edges 12, 16 and 17. The first two meet the condition, and the
  third does not, because the second is decided 12 edges after edge 4.
* Under sustained load the unit takes one command and one completion every four
  cycles. Over a workload run, cycles per accepted command and cycles per
  accepted completion are each at most 4.0. This also holds when all traffic
  falls in one bank, spread over its sets, and when every second piece is
  held. Traffic confined to one set is slower, because a set takes a lookup,
  removal or replay only every second cycle and holds at most ``WAYS - 3``
  pieces before commands to it wait.
* ``cpl_ready`` goes low while the completion queues inside the unit are full,
  and ``cmd_ready`` while two commands wait in the command stream.
  Commands wait while ``cpl_ready`` is low, so that completions drain first.
* The user must complete each piece that has a final verdict without waiting
  for the decisions of later commands. The command stream can otherwise stall
  on a nearly-full set (see Special cases).
* The user may hold ``dec_ready`` low while it waits for ``cpl_ready``. The
  unit takes every valid completion while ``dec_ready`` is low.

A command meets the latency condition when every clause below holds. Edges
are counted from the edge that transferred the command (edge 0). Earlier
commands, pieces and completions are those transferred since the last core
reset, and a piece is outstanding until its retire decision has transferred.

.. list-table:: Latency condition
   :header-rows: 1
   :widths: 24 76

   * - Clause
     - Holds when
   * - earlier commands
     - The first decision of every earlier command has transferred by edge
       11.
   * - commands to its banks
     - The first decision of every earlier command that uses one of the
       command's banks (``g[1:0]`` of either granule) has transferred by
       edge 10.
   * - completions
     - Every completion transferred before edge 12 has had its retire
       decision transferred by edge 9. A completion that is not valid has no
       retire decision, and must instead have been transferred by edge -11.
   * - held pieces
     - Every earlier piece whose first decision was hold has had its release
       decision transferred by edge 9.
   * - ``cpl_ready``
     - ``cpl_ready`` is high at edges 1 to 3.
   * - sets
     - In each set of the command's granules, at most ``WAYS - 4`` earlier
       pieces outstanding at edge 0 have a granule.
   * - slots
     - At most 1,019 earlier pieces are outstanding at edge 0.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_addr``, ``reg_we`` and
   ``reg_wdata`` stable.
2. The unit performs the access in the core and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The unit drops ``reg_ack`` at the first rising edge of ``reg_clk`` at
   which ``reg_req`` is low. The host raises ``reg_req`` again only after
   ``reg_ack`` is low.

While ``clk`` runs and the core is out of reset, ``reg_ack`` rises less than 10
``reg_clk`` cycles after ``reg_req``. No tighter bound is given, because the
request and the acknowledge each cross two synchronizer stages. Outside
reset, ``clk`` may stop at any time, and ``reg_clk`` between accesses. An
access waits while ``clk`` is stopped.

Registers are 32 bits wide and addressed by byte offset. Other addresses read
as 0 and ignore writes, and so do read-only fields. Counters are 32 bits and
wrap. CONFIG reads 0x0400_000A at 10 ways.

.. list-table::
   :header-rows: 1
   :widths: 8 13 9 17 8 9 36

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x00
     - CONTROL
     - [0]
     - accept
     - RW
     - 1
     - While 0, ``cmd_ready`` stays low. Pieces already accepted are finished
       and completions are still taken.
   * -
     -
     - [1]
     - clear_counters
     - RW
     - 0
     - Writing 1 zeroes COMMANDS to DROPPED. Reads 0.
   * - 0x04
     - STATUS
     - [0]
     - ready
     - RO
     - 0
     - Initialization after the core reset is done.
   * -
     -
     - [1]
     - idle
     - RO
     - 0
     - Ready, with no piece outstanding and no command, completion or
       decision inside the unit, including a decision waiting at the decision
       port.
   * - 0x08
     - ERRORS
     - [0]
     - reserved_opcode
     - RW1C
     - 0
     - A command had the reserved opcode.
   * -
     -
     - [1]
     - free_slot
     - RW1C
     - 0
     - A completion named a free slot.
   * -
     -
     - [2]
     - held_slot
     - RW1C
     - 0
     - A completion named a held piece.
   * -
     -
     - [3]
     - duplicate
     - RW1C
     - 0
     - A completion named a piece already completing.
   * - 0x0C
     - COMMANDS
     - [31:0]
     - count
     - RO
     - 0
     - Accepted commands, reserved opcode included.
   * - 0x10
     - COMPLETIONS
     - [31:0]
     - count
     - RO
     - 0
     - Valid completions.
   * - 0x14
     - FORWARDS
     - [31:0]
     - count
     - RO
     - 0
     - First decisions with verdict forward.
   * - 0x18
     - HOLDS
     - [31:0]
     - count
     - RO
     - 0
     - First decisions with verdict hold.
   * - 0x1C
     - REJECTS
     - [31:0]
     - count
     - RO
     - 0
     - Commands with the reserved opcode.
   * - 0x20
     - DROPPED
     - [31:0]
     - count
     - RO
     - 0
     - Completions that were not valid.
   * - 0x24
     - OCCUPANCY
     - [10:0]
     - slots
     - RO
     - 0
     - Slots held by accepted pieces not yet retired, 0 to 1,024.
   * - 0x28
     - CONFIG
     - [3:0]
     - ways
     - RO
     - ``WAYS``
     - Ways per set, 10 in this design.
   * -
     -
     - [31:16]
     - slots
     - RO
     - 0x400
     - Number of slots, 1,024.

Bits not listed read 0 and ignore writes.

Counters count events inside the unit, so a decision can be counted before it
leaves the decision port. Once the unit is idle, the counters agree with the
transfers seen at the ports. A read returns a value taken at one instant while
the core performs the access.

Special cases
-------------

Pieces that meet
~~~~~~~~~~~~~~~~

A completion is handled inside the unit some cycles after its transfer, so a
piece E whose completion has been transferred may still count as outstanding
for a short time. For a first or release decision D and an older piece E, the
outcome is fixed at the two ends and free between them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Situation
     - E counts as outstanding for D
   * - E's completion is transferred after D, or on the edge that transfers
       D
     - yes
   * - E's retire decision is transferred before D
     - no
   * - E's completion is transferred before D, and D before E's retire decision
     - free, D is computed either with E or without it

A removal takes effect at one instant, so once a decision has left computed
without E, no later decision counts E. The meeting cases below follow from
this rule.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two pieces in one set, or with overlapping blocks
     - Decided in acceptance order. The younger piece sees the older one,
       whatever the spacing of the two commands.
   * - A command and a completion that touch one set in the same cycle
     - The removal is served first inside the unit. At the ports the command's
       decision follows the rule above. A piece covering two granules sees the
       completed piece in both granules or in neither.
   * - A read racing the completion of the write that covers it
     - The read is either forwarded from the write or decided without it, by
       the rule above. A forward from the write always leaves before the
       write's retire decision, so the buffer rule under Completions settles
       when the buffer can be reused.
   * - A read racing the completion of the trim that covers it, in the ECO
       revision
     - The read is either zero-filled or decided without the trim, by the
       rule above. It is never held on that trim alone.
   * - A command whose set is nearly full
     - A set is nearly full when three or fewer of its ``WAYS`` entries are
       free, and each granule of an outstanding piece takes one entry in its
       set until the piece retires. The command waits at the head of the
       command stream, and the commands behind it wait too, until completions
       have freed entries in the set. First decisions keep their order.

Completions that are not valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All completions are accepted with the usual handshake. The unit checks the slot
when it processes the completion. A completion that is not valid is dropped. It
sets its ERRORS bit, adds one to DROPPED, changes no piece and produces no
decision.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Slot when checked
     - ERRORS bit
     - Outcome
   * - free, including a slot of a rejected command or one freed after a
       core reset
     - [1]
     - dropped
   * - held piece
     - [2]
     - dropped, the piece stays held and is released as usual
   * - piece whose completion is already being processed
     - [3]
     - dropped, the first completion goes on
   * - piece with a final verdict
     - none
     - valid completion

A second completion for one piece finds the piece completing ([3]) or, once
the slot has been freed, a free slot ([1]). Either outcome can occur. If a new
piece has taken the slot in the meantime, the completion acts on that piece as
the table gives.

Reserved opcode
~~~~~~~~~~~~~~~

A command with opcode 3 is accepted. It takes no slot, never enters the index
and blocks nothing. It travels the same pipeline as other commands, so its
reject decision keeps its place among the first decisions. It adds one to
COMMANDS and to REJECTS and sets ERRORS[0].

Register writes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write takes effect in the core at one instant between the rise of
``reg_req`` and the rise of ``reg_ack``. Events inside that window may fall on
either side of it, so the order is free there.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Write
     - Outcome
   * - CONTROL.accept to 0
     - Commands transferred before the write takes effect are processed in
       full. ``cmd_ready`` is low by the time ``reg_ack`` rises and stays low
       until accept is 1 again. Pieces in flight, completions and decisions go
       on.
   * - CONTROL.clear_counters
     - Counters restart from zero. An event inside the access window may or
       may not be counted. Events after ``reg_ack`` rises are counted.
   * - ERRORS, write 1 to clear
     - An error inside the access window may remain set or be cleared. An error
       after ``reg_ack`` rises sets its bit.

Resets
~~~~~~

Each reset asserts asynchronously and is released through a two-stage
synchronizer in its own clock domain. Either reset can be applied alone, at
any time and in any order with the other.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - While low
     - After release
   * - ``rst_n`` alone
     - ``cmd_ready``, ``cpl_ready`` and ``dec_valid`` are low from the moment
       ``rst_n`` falls, so no command, completion or decision transfers on any
       edge while it is low. Pieces, slots, decisions not yet transferred,
       counters, ERRORS, CONTROL and STATUS are cleared. The ``reg_clk`` side
       keeps running, and an access in flight waits with ``reg_ack`` low.
     - After two ``clk`` cycles the register logic works, and a waiting access
       is performed against reset values. The index and slot records are then
       cleared, in 264 ``clk`` cycles from the release of ``rst_n``.
       ``cmd_ready`` and ``cpl_ready`` stay low until STATUS.ready is 1. A
       completion for a slot from before the reset finds the slot free and
       sets ERRORS[1].
   * - ``reg_rst_n`` alone
     - ``reg_ack`` is low from the moment ``reg_rst_n`` falls. Core state and
       registers are unchanged. An access in flight is abandoned, and a write
       that the core had already performed stays performed.
     - After two ``reg_clk`` cycles a high ``reg_req`` is served as a new
       access, once the core has seen the previous request drop. A request
       held high through the reset is therefore served again, and a write can
       be performed a second time.
   * - both
     - as for each alone
     - as for each alone

The first access after each reset ends behaves as follows.

* The first command transfers on the first edge where ``cmd_ready`` is high,
  and is handled like any other. A completion can transfer from the first edge
  where ``cpl_ready`` is high.
* A register access raised during the core's initialization is served, and
  STATUS.ready reads 0 until initialization ends.
* A register access raised in the first ``reg_clk`` cycle after ``reg_rst_n``
  rises is served once the synchronizer has released, and ``reg_ack`` rises
  within the usual bound counted from then.

``cmd_valid`` and ``cpl_valid`` are ignored during reset and initialization,
because ready is low.
