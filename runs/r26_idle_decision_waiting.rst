r26: STATUS.idle while a decision that holds no slot waits at the port
======================================================================

A testbench run, with no change to the RTL or the layouts. The decision
output's term of the unit's idle flag was not tested: made with ``&`` in place
of ``|`` (``assign busy = east_valid & (queue_count != '0)``), no test read
STATUS in the one state where it shows. With that change, a single decision held at
the port with the decision queue empty no longer counts as busy. A first or
release decision still holds its piece's slot, so OCCUPANCY keeps the unit
busy. A retire decision is sent after its slot is freed, and a reject
decision holds no slot, so with either one waiting STATUS.idle read 1. The
interface says idle is 0 while a decision waits at the decision port (Jersey-OCU
interface, Register port).

The case
--------

``idle_with_decision_waiting`` (commit 45eabe4) leaves one decision at the
port with ``dec_ready`` low and nothing else in the unit. It does this with
the retire decision of a write, the retire decision of a read and the reject
decision of a reserved opcode. It reads STATUS three times, starting 0, 20 and
100 cycles after the decision reached the port. Each read must give 00000001
(ready, not idle). After ``dec_ready`` rises, the decision must transfer
within 10 cycles and STATUS must read 00000003. For the reject, OCCUPANCY
must read 0, ERRORS must read 00000001, and clearing ERRORS must leave it at
0. The cases testbench now answers a reserved opcode as the interface gives
it: reject set, verdict issue, slot, pointer and offset zero, and no slot
taken.

.. code-block:: text

    RTL as landed:      PASS case=idle_with_decision_waiting    0.4 s  trace: 9 commands, all decisions legal
    copy with & for |:  BENCH FAIL case=idle_with_decision_waiting cycle=407: idle_with_decision_waiting: write
                        retire after 0 cycles: STATUS read 0 reads 00000003 while the retire decision of piece 0 ...
                        waits at the port with dec_ready low, expected 00000001 (ready, not idle)

The copy was a copy of the whole checkout with that one line changed. It is
not kept in the repository. On it, ``make sim`` (the top-level bench's runs,
``make sim-cases`` and ``make sim-units``) passed 72 runs and failed only this
case and the bench-case test of its wrong expectation, which needs the RTL to
read 00000001. ``+wrong_expectation=idle_with_decision_waiting`` expects
00000003 instead, and the bench-case tests check that this fails.

Results
-------

* ``make sim-cases``: 54 runs pass (53 before, plus this case), and the 16
  bench-case tests pass. Over its runs, 3,131 of 24,529 commands meet the
  latency bound's condition, none over 14 edges. This case adds 9 commands,
  none of which meets it.
* ``.ci/run`` on a clean clone of 45eabe4, with an empty environment but
  for PATH and the kit's variables: exit 0 in 993 s (16 min 33 s), with the
  new case among the 54 passing runs of ``make sim-cases`` and 224 Python
  tests passing.

What this run does not show
---------------------------

* Sign-off's mutant check does not run the case. Its extra benches are still
  the twelve directed cases of ``r25_decision_stalls``. None of the survivors
  of its draws at the top is in the decision output.
* The layouts, sign-off figures and hand-off files are those of
  ``r25_decision_stalls``.
