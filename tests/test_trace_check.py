import os
import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from check_trace import TraceError, check
from ocu_model import FORWARD, HOLD, ISSUE, READ, TRIM, WRITE, Command, Decision, Ledger, decide

TRACES = Path(os.environ.get("TRACE_DIR", ROOT / "build" / "sim" / "traces"))
REAL = ["forward+zero_fill", "holds"]


def event(cycle, kind, value):
    if kind == "cmd":
        return f"EVENT {cycle} cmd {value.encode():032x}"
    if kind == "dec":
        return f"EVENT {cycle} dec {value.encode():024x}"
    return f"EVENT {cycle} cpl {value}"


def test_every_case_file_is_played_by_the_bench():
    bench = (ROOT / "tb" / "jersey_ocu_tb_tests.svh").read_text()
    played = re.findall(r'play_case\("(\w+)"\)', bench)
    cases = sorted(path.stem for path in (ROOT / "tests" / "cases").glob("*.txt")
                   if not path.stem.startswith("trace_"))
    assert sorted(played) == cases


# the meeting rule at the ports

def retired_blocker(decision_cycle, verdict):
    """A write held or not by an older write that completes after its acceptance."""
    older = Command(WRITE, 31, 2, 5, 0x10)
    younger = Command(WRITE, 31, 1, 6, 0x11)
    return [event(10, "cmd", older),
            event(20, "dec", Decision(ISSUE, slot=0, tag=0x10, opcode=WRITE)),
            event(21, "cmd", younger),
            event(22, "cpl", 0),
            event(30, "dec", Decision(retire=True, slot=0, tag=0x10, opcode=WRITE)),
            event(decision_cycle, "dec", Decision(verdict, slot=1, tag=0x11, opcode=WRITE))]


@pytest.mark.parametrize("cycle, verdict", [(29, HOLD), (29, ISSUE), (31, ISSUE)])
def test_piece_completed_before_a_decision_may_count_until_its_retire(cycle, verdict):
    lines = retired_blocker(cycle, verdict)
    lines.sort(key=lambda line: int(line.split()[1]))
    check(lines)


def test_piece_retired_before_a_decision_no_longer_counts():
    with pytest.raises(TraceError, match="verdict hold is not legal"):
        check(retired_blocker(31, HOLD))


def test_drained_trace_needs_every_piece_completed():
    lines = [event(10, "cmd", Command(WRITE, 31, 2, 5, 0x10)),
             event(20, "dec", Decision(ISSUE, slot=0, tag=0x10, opcode=WRITE))]
    check(lines)
    with pytest.raises(TraceError, match="never completed"):
        check(lines, drained=True)



# many completed pieces that have not yet retired

def every_subset(ledger, piece, cycle, eco):
    lower, maybe = ledger.bounds(piece, cycle, cycle)
    outcomes = {}
    for mask in range(1 << len(maybe)):
        chosen = lower + [other for bit, other in enumerate(maybe) if mask >> bit & 1]
        chosen.sort(key=lambda other: other.index)
        outcome = decide(piece.command, [(other, other.command) for other in chosen], eco)
        outcomes[outcome.key()] = outcome.source
    return outcomes


@pytest.mark.parametrize("seed", range(40))
def test_youngest_writer_search_matches_every_subset(seed):
    rng = random.Random(seed)
    eco = seed % 2 == 1
    ledger = Ledger()
    for index in range(rng.randint(2, 10)):
        opcode = rng.choice([READ, WRITE, WRITE, TRIM])
        piece = ledger.accept(Command(opcode, rng.randint(8, 72), rng.randint(1, 32), 0x100 + index), 1)
        state = rng.choice(["outstanding", "completed", "completed", "retired"])
        if state != "outstanding":
            piece.completed = 5
        if state == "retired":
            piece.retired = 6
    base = len(ledger.pieces)
    for trial in range(30):
        ledger.pieces = ledger.pieces[:base]
        young = ledger.accept(Command(rng.choice([READ, READ, WRITE, TRIM]), rng.randint(8, 72),
                                      rng.randint(1, 32)), 9)
        expected = every_subset(ledger, young, 10, eco)
        found = ledger.legal_outcomes(young, 10, 10, eco)
        assert set(found) == set(expected), young.command
        for key, outcome in found.items():
            if key[0] == FORWARD:
                assert outcome.source is expected[key]


def completed_writes_then_read(source):
    """Fourteen writes completed without a retire, the oldest covering the read."""
    writes = [Command(WRITE, 0, 32, 0x40, 0x10)] + [Command(WRITE, k % 8, 1, 0x41 + k, 0x11 + k)
                                                    for k in range(13)]
    lines = []
    cycle = 10
    for slot, command in enumerate(writes):
        lines += [event(cycle, "cmd", command),
                  event(cycle + 1, "dec", Decision(ISSUE, slot=slot, tag=command.tag, opcode=WRITE)),
                  event(cycle + 2, "cpl", slot)]
        cycle += 3
    read = Command(READ, 0, 8, 0, 0x30)
    lines += [event(cycle, "cmd", read),
              event(cycle + 1, "dec", Decision(FORWARD, slot=20, tag=0x30, opcode=READ,
                                               pointer=writes[source].pointer, offset=0))]
    return lines


def test_forward_from_the_oldest_of_many_completed_writes():
    check(completed_writes_then_read(0))


def test_forward_from_a_write_that_covers_too_little():
    with pytest.raises(TraceError, match="names no legal source"):
        check(completed_writes_then_read(5))


# doctored copies of traces from the testbench

def real_trace(name):
    path = TRACES / f"{name}.trace"
    assert path.exists(), f"no trace {path}; make check-traces writes it"
    lines = [line for line in path.read_text().splitlines() if line.startswith("EVENT ")]
    return lines, check(lines, drained=True).ledger


def decision_lines(lines):
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[2] == "dec":
            yield number, int(fields[1]), Decision.decode(int(fields[3], 16))


def replace_word(line, decision):
    fields = line.split()
    return f"{fields[0]} {fields[1]} dec {decision.encode():024x}"


@pytest.mark.traces
@pytest.mark.parametrize("name", REAL)
def test_real_trace_with_a_retire_ahead_of_its_completion(name):
    lines, ledger = real_trace(name)
    piece = next(piece for piece in ledger.pieces
                 if piece.retired is not None and not piece.held and piece.completed < piece.retired)
    retire = next(number for number, cycle, decision in decision_lines(lines)
                  if decision.retire and cycle == piece.retired)
    completion = next(number for number, line in enumerate(lines)
                      if int(line.split()[1]) == piece.completed and line.split()[2] == "cpl")
    doctored = list(lines)
    moved = doctored.pop(retire)
    doctored.insert(completion, moved)
    with pytest.raises(TraceError, match=f"retire of command {piece.index}: no valid completion"):
        check(doctored)


@pytest.mark.traces
@pytest.mark.parametrize("name", REAL)
def test_real_trace_with_a_forward_from_another_buffer(name):
    lines, _ = real_trace(name)
    number, _, decision = next((number, cycle, decision) for number, cycle, decision in decision_lines(lines)
                               if decision.verdict == FORWARD)
    changed = Decision.decode(decision.encode() ^ (0x400000 << 32))
    doctored = list(lines)
    doctored[number] = replace_word(lines[number], changed)
    with pytest.raises(TraceError, match="names no legal source"):
        check(doctored)


@pytest.mark.traces
@pytest.mark.parametrize("name", REAL)
def test_real_trace_with_a_release_beside_its_hold(name):
    lines, ledger = real_trace(name)
    # a release moved next to a hold that no lookup set can lift
    piece = next(piece for piece in ledger.pieces
                 if piece.held and piece.released is not None
                 and set(ledger.legal_outcomes(piece, piece.first_cycle, piece.first_cycle)) ==
                 {(HOLD, 0, 0)})
    first = next(number for number, cycle, decision in decision_lines(lines)
                 if cycle == piece.first_cycle)
    release = next(number for number, cycle, decision in decision_lines(lines)
                   if decision.release and cycle == piece.released)
    doctored = list(lines)
    fields = doctored.pop(release).split()
    doctored.insert(first + 1, f"EVENT {piece.first_cycle} dec {fields[3]}")
    with pytest.raises(TraceError, match=f"release of command {piece.index}: verdict"):
        check(doctored)
