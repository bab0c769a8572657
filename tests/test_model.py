import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from check_trace import TraceError, check
from ocu_model import (FORWARD, HOLD, ISSUE, LBA_MASK, OPCODE_NAMES, READ, RESERVED, TRIM,
                       VERDICT_NAMES, WRITE, ZERO_FILL, Command, Decision, decide, run)

CASES = ROOT / "tests" / "cases"


def read(lba, count=1, tag=0):
    return Command(READ, lba, count, 0, tag)


def write(lba, count=1, pointer=0, tag=0):
    return Command(WRITE, lba, count, pointer, tag)


def trim(lba, count=1, tag=0):
    return Command(TRIM, lba, count, 0, tag)


def verdict(piece, *older, eco=False):
    return decide(piece, list(enumerate(older)), eco)


# words

def test_command_word_round_trip():
    command = Command(WRITE, 0xABCDEF012345, 32, 0x123456, 0xBEEF)
    assert Command.decode(command.encode()) == command


def test_decision_word_round_trip():
    decision = Decision(FORWARD, True, False, 1023, 0xBEEF, READ, 0xFFFFFF, 31, False)
    assert Decision.decode(decision.encode()) == decision


def test_granules_wrap_at_the_end_of_the_lba_space():
    assert write(LBA_MASK, 2).granules() == [(LBA_MASK >> 5), 0]
    assert overlaps_block(write(LBA_MASK, 2), 0)


def overlaps_block(command, block):
    return block in command.blocks()


# conflict rules

def test_reads_never_wait_for_reads():
    assert verdict(read(0, 8), read(0, 8), read(4, 4)).verdict == ISSUE


def test_write_waits_for_an_older_read():
    assert verdict(write(3), read(0, 8)).verdict == HOLD


def test_read_is_forwarded_from_a_covering_write_in_its_second_granule():
    outcome = verdict(read(32, 2), write(31, 4, pointer=0x40))
    assert (outcome.verdict, outcome.pointer, outcome.offset) == (FORWARD, 0x40, 1)


def test_read_over_two_granules_forwarded_only_from_one_write():
    assert verdict(read(30, 4), write(30, 2), write(32, 2)).verdict == HOLD
    assert verdict(read(30, 4), write(28, 8, pointer=7)).offset == 2


def test_youngest_write_decides_and_an_uncovering_one_holds():
    assert verdict(read(4), write(0, 8, pointer=1), write(4, pointer=2)).pointer == 2
    assert verdict(read(4, 2), write(0, 8, pointer=1), write(4, pointer=2)).verdict == HOLD


def test_read_covered_by_a_trim():
    assert verdict(read(4), trim(0, 8)).verdict == HOLD
    assert verdict(read(4), trim(0, 8), eco=True).verdict == ZERO_FILL


def test_forward_offset_wraps_with_the_lba_space():
    outcome = verdict(read(0), write(LBA_MASK, 2, pointer=9))
    assert (outcome.verdict, outcome.offset) == (FORWARD, 1)


# second-review cases at the ports

def test_folded_waiter_over_two_granules_stays_held():
    # read 30-31, write 32, then write 31-32, which waits on both
    decisions = run([("cmd", read(30, 2)), ("cmd", write(32)), ("cmd", write(31, 2)),
                     ("cpl", 0)])
    assert ("release", 2) not in [(kind, index) for kind, index, _ in decisions]
    decisions = run([("cmd", read(30, 2)), ("cmd", write(32)), ("cmd", write(31, 2)),
                     ("cpl", 0), ("cpl", 1)])
    assert [(kind, index) for kind, index, _ in decisions][-1] == ("release", 2)


def test_buffer_outlives_every_forward():
    decisions = run([("cmd", write(31, 2, pointer=5)), ("cmd", read(31)), ("cpl", 0)])
    kinds = [(kind, index, outcome.verdict) for kind, index, outcome in decisions]
    assert kinds.index(("first", 1, FORWARD)) < kinds.index(("retire", 0, ISSUE))


def test_refolded_waiter_keeps_the_rest_of_the_list():
    # read 30-31, write 30, read 31, write 31; the last waits on the read of 31
    events = [("cmd", read(30, 2)), ("cmd", write(30)), ("cmd", read(31)), ("cmd", write(31)),
              ("cpl", 2)]
    released = [index for kind, index, _ in run(events) if kind == "release"]
    assert released == []
    released = [index for kind, index, _ in run(events + [("cpl", 0)]) if kind == "release"]
    assert sorted(released) == [1, 3]


def test_waiters_of_a_two_granule_trim_all_wake():
    events = [("cmd", trim(31, 2)), ("cmd", read(31, 2)), ("cmd", read(31, 2)),
              ("cmd", write(500)), ("cpl", 0), ("cpl", 3)]
    decisions = run(events)
    assert sorted(index for kind, index, _ in decisions if kind == "release") == [1, 2]


def test_one_set_filled_by_disjoint_writes():
    events = [("cmd", write(block)) for block in range(9)]
    assert all(outcome.verdict == ISSUE for _, _, outcome in run(events))


# the checker

def test_checker_accepts_a_legal_trace():
    check((CASES / "trace_legal.txt").read_text().splitlines(), drained=True)


@pytest.mark.parametrize("name, message", [
    ("trace_early_release.txt", "release of command 2: verdict issue is not legal"),
    ("trace_late_forward.txt", r"first decision of command 1: verdict forward is not legal \(legal: issue\)"),
])
def test_checker_rejects_a_doctored_trace(name, message):
    with pytest.raises(TraceError, match=message):
        check((CASES / name).read_text().splitlines())


def trace_from_run(events, eco=False):
    """Trace of a unit that decides at once, with slots taken lowest first."""
    commands = [value for kind, value in events if kind == "cmd"]
    lines, slots, free = [], {}, list(range(1024))
    cycle = 0
    done = 0
    for step, (kind, value) in enumerate(events):
        cycle += 1
        if kind == "cmd":
            lines.append(f"EVENT {cycle} cmd {value.encode():032x}")
        else:
            lines.append(f"EVENT {cycle} cpl {slots[value]}")
        decisions = run(events[:step + 1], eco)
        for decision_kind, index, outcome in decisions[done:]:
            command = commands[index]
            cycle += 1
            if decision_kind == "first":
                if command.opcode == RESERVED:
                    word = Decision(reject=True, tag=command.tag, opcode=RESERVED)
                else:
                    slots[index] = free.pop(0)
                    word = Decision(outcome.verdict, slot=slots[index], tag=command.tag,
                                    opcode=command.opcode, pointer=outcome.pointer,
                                    offset=outcome.offset)
            elif decision_kind == "release":
                word = Decision(outcome.verdict, release=True, slot=slots[index], tag=command.tag,
                                opcode=command.opcode, pointer=outcome.pointer,
                                offset=outcome.offset)
            else:
                word = Decision(retire=True, slot=slots[index], tag=command.tag,
                                opcode=command.opcode)
                free.insert(0, slots[index])
            lines.append(f"EVENT {cycle} dec {word.encode():024x}")
        done = len(decisions)
    return lines


def random_events(seed, count=40, opcodes=(READ, READ, WRITE, WRITE, TRIM, RESERVED)):
    generator = random.Random(seed)
    events, live = [], []
    for tag in range(count):
        if live and generator.random() < 0.4:
            events.append(("cpl", live.pop(generator.randrange(len(live)))))
        opcode = generator.choice(opcodes)
        command = Command(opcode, generator.randrange(60, 70), generator.randint(1, 4),
                          generator.randrange(1 << 24), tag)
        index = len([e for e in events if e[0] == "cmd"])
        events.append(("cmd", command))
        if opcode != RESERVED:
            live.append(index)
    return events


@pytest.mark.parametrize("seed", range(20))
def test_checker_accepts_the_reference_model(seed):
    check(trace_from_run(random_events(seed)))


@pytest.mark.parametrize("seed", range(20))
def test_checker_rejects_a_changed_verdict(seed):
    lines = trace_from_run(random_events(seed))
    candidates = []
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[2] == "dec":
            decision = Decision.decode(int(fields[3], 16))
            if not decision.retire and not decision.reject:
                candidates.append(number)
    for number in random.Random(seed).sample(candidates, 5):
        fields = lines[number].split()
        decision = Decision.decode(int(fields[3], 16))
        if decision.verdict == HOLD:
            changed = Decision(ISSUE, decision.release, False, decision.slot, decision.tag,
                               decision.opcode)
        else:
            changed = Decision(HOLD if not decision.release else ISSUE + FORWARD - decision.verdict,
                               decision.release, False, decision.slot, decision.tag,
                               decision.opcode)
        doctored = list(lines)
        doctored[number] = f"{fields[0]} {fields[1]} dec {changed.encode():024x}"
        with pytest.raises(TraceError):
            check(doctored)


# zero-fill revision

def revision_cases():
    cases, case = [], None
    for line in (CASES / "revision_decisions.table").read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "case":
            case = {"name": line[5:], "events": [], "base": None, "zero_fill": None}
            cases.append(case)
        elif fields[0] == "cmd":
            opcode = OPCODE_NAMES[fields[1]]
            pointer = int(fields[4]) if len(fields) > 4 else 0
            case["events"].append(("cmd", Command(opcode, int(fields[2]), int(fields[3]), pointer)))
        elif fields[0] == "cpl":
            case["events"].append(("cpl", int(fields[1])))
        else:
            text = line.split(None, 1)[1]
            case[fields[0]] = case["base"] if text == "as base" else [
                tuple(decision.split()) for decision in text.split(", ")]
    return cases


def decision_list(decisions):
    listed = []
    for kind, index, outcome in decisions:
        if kind == "retire":
            listed.append((kind, str(index)))
        else:
            listed.append((kind, str(index), VERDICT_NAMES[outcome.verdict]))
    return listed


@pytest.mark.parametrize("case", revision_cases(), ids=lambda case: case["name"])
def test_revision_decisions(case):
    assert decision_list(run(case["events"])) == case["base"]
    assert decision_list(run(case["events"], eco=True)) == case["zero_fill"]


def test_zero_fill_names_no_buffer():
    outcome = verdict(read(8, 8), write(0, 32, pointer=5), trim(0, 32), eco=True)
    assert (outcome.verdict, outcome.pointer, outcome.offset) == (ZERO_FILL, 0, 0)
    word = Decision(ZERO_FILL, slot=3, tag=0x1234, opcode=READ).encode()
    assert word & 0x7 == ZERO_FILL
    assert Decision.decode(word) == Decision(ZERO_FILL, False, False, 3, 0x1234, READ, 0, 0, False)


def test_zero_fill_needs_one_trim_in_both_granules():
    assert verdict(read(28, 8), trim(16, 32), eco=True).verdict == ZERO_FILL
    assert verdict(read(28, 8), trim(0, 32), trim(32, 32), eco=True).verdict == HOLD
    assert verdict(read(28, 8), trim(0, 32), write(32, 32), eco=True).verdict == HOLD
    assert verdict(read(28, 8), write(0, 32), trim(32, 32), eco=True).verdict == HOLD
    assert verdict(read(28, 8), trim(0, 32), eco=True).verdict == HOLD
    assert verdict(read(28, 8), trim(0, 64), write(40, 4), eco=True).verdict == ZERO_FILL


@pytest.mark.parametrize("seed", range(20))
def test_revisions_differ_only_where_a_trim_covers_a_read(seed):
    generator = random.Random(seed)
    for _ in range(200):
        older = [Command(generator.choice([READ, WRITE, TRIM]), generator.randrange(20, 44),
                         generator.randint(1, 20), generator.randrange(1 << 24))
                 for _ in range(generator.randint(0, 5))]
        piece = Command(generator.choice([READ, READ, WRITE, TRIM]), generator.randrange(24, 40),
                        generator.randint(1, 12))
        base = verdict(piece, *older)
        eco = verdict(piece, *older, eco=True)
        if eco.verdict == ZERO_FILL:
            assert base.verdict == HOLD and piece.opcode == READ
            source = older[eco.source]
            assert source.opcode == TRIM and piece.blocks() <= source.blocks()
            assert not any(command.opcode in (WRITE, TRIM) and command.blocks() & piece.blocks()
                           for command in older[eco.source + 1:])
        else:
            assert eco.key() == base.key()


@pytest.mark.parametrize("seed", range(20))
def test_no_release_zero_fills(seed):
    events = random_events(seed, 60, (READ, READ, READ, WRITE, TRIM, TRIM))
    decisions = run(events, eco=True)
    assert any(outcome.verdict == ZERO_FILL for kind, _, outcome in decisions if kind == "first")
    assert not [index for kind, index, outcome in decisions
                if kind == "release" and outcome.verdict == ZERO_FILL]


@pytest.mark.parametrize("seed", range(10))
def test_checker_takes_zero_fill_in_the_zero_fill_revision_only(seed):
    lines = trace_from_run(random_events(seed, 40, (READ, READ, READ, WRITE, TRIM, TRIM)), eco=True)
    check(lines, eco=True)
    with pytest.raises(TraceError, match="zero-fill verdict in the base revision"):
        check(lines)


def test_checker_rejects_a_zero_fill_release():
    # the trim and the write have completed but not retired, so the window alone would allow zero-fill
    lines = (CASES / "trace_zero_fill_release.txt").read_text().splitlines()
    with pytest.raises(TraceError, match="release of command 2: verdict zero-fill"):
        check(lines, eco=True)
    fields = lines[-1].split()
    decision = Decision.decode(int(fields[3], 16))
    issued = Decision(ISSUE, True, False, decision.slot, decision.tag, decision.opcode)
    check(lines[:-1] + [f"{fields[0]} {fields[1]} dec {issued.encode():024x}"], eco=True)
