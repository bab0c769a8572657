#!/usr/bin/env python3
"""Check that every decision in a testbench trace is legal."""

import argparse
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ocu_model import (FORWARD, HOLD, ISSUE, RESERVED, VERDICT_NAMES, ZERO_FILL,
                       Command, Decision, Ledger)


class TraceError(Exception):
    pass


class Checker:
    def __init__(self, eco=False):
        self.eco = eco
        self.reset()

    def reset(self):
        self.ledger = Ledger()
        self.waiting_first = deque()
        self.slots = {}
        self.in_reset = False

    def fail(self, cycle, message):
        raise TraceError(f"cycle {cycle}: {message}")

    # commands

    def command(self, cycle, word):
        if self.in_reset:
            self.fail(cycle, "command accepted during core reset")
        piece = self.ledger.accept(Command.decode(word), cycle)
        self.waiting_first.append(piece)

    # completions

    def completion(self, cycle, slot):
        if self.in_reset:
            self.fail(cycle, "completion accepted during core reset")
        piece = self.slots.get(slot)
        if piece is None or piece.completed is not None:
            return
        if piece.held and piece.released is None:
            piece.early_completion = cycle
            return
        piece.completed = cycle

    # decisions

    def decision(self, cycle, word):
        if self.in_reset:
            self.fail(cycle, "decision sent during core reset")
        decision = Decision.decode(word)
        if decision.upper:
            self.fail(cycle, f"decision bits [95:62] are {decision.upper:#x}, not zero")
        if decision.verdict == ZERO_FILL and not self.eco:
            self.fail(cycle, "zero-fill verdict in the base revision")
        if decision.retire:
            self.retire(cycle, decision)
        elif decision.release:
            self.release(cycle, decision)
        else:
            self.first(cycle, decision)

    def first(self, cycle, decision):
        if not self.waiting_first:
            self.fail(cycle, "first decision with no command waiting for one")
        piece = self.waiting_first.popleft()
        command = piece.command
        where = f"first decision of command {piece.index}"
        if decision.tag != command.tag:
            self.fail(cycle, f"{where}: tag {decision.tag:#x}, expected {command.tag:#x} (out of order?)")
        if decision.opcode != command.opcode:
            self.fail(cycle, f"{where}: opcode {decision.opcode}, expected {command.opcode}")

        if command.opcode == RESERVED:
            if not decision.reject or decision.verdict != ISSUE or decision.slot or decision.pointer \
               or decision.offset:
                self.fail(cycle, f"{where}: reserved opcode needs reject=1 and zero verdict, slot, "
                                 "pointer and offset")
            return
        if decision.reject:
            self.fail(cycle, f"{where}: reject flag on a valid opcode")

        other = self.slots.get(decision.slot)
        if other is not None and other.retired is None:
            self.fail(cycle, f"{where}: slot {decision.slot} still belongs to command {other.index}")
        piece.slot = decision.slot
        self.slots[decision.slot] = piece

        # a piece whose retire left before this decision no longer counts, even
        # when it retired after the command was accepted
        outcomes = self.ledger.legal_outcomes(piece, cycle, cycle, self.eco)
        self.match(cycle, where, piece, decision, outcomes)
        piece.first_cycle = cycle
        piece.held = decision.verdict == HOLD

    def release(self, cycle, decision):
        piece = self.slots.get(decision.slot)
        if piece is None or piece.retired is not None:
            self.fail(cycle, f"release for slot {decision.slot}, which holds no piece")
        where = f"release of command {piece.index}"
        if not piece.held or piece.released is not None:
            self.fail(cycle, f"{where}: piece is not held")
        if decision.tag != piece.command.tag or decision.opcode != piece.command.opcode:
            self.fail(cycle, f"{where}: tag or opcode differs from the command")
        if decision.verdict == HOLD or decision.reject:
            self.fail(cycle, f"{where}: verdict hold or reject flag in a release")
        # a piece that holds a read waits itself for the read's covering trim, so no
        # release zero-fills, although the window alone would allow it
        if decision.verdict == ZERO_FILL:
            self.fail(cycle, f"{where}: verdict zero-fill in a release")
        outcomes = self.ledger.legal_outcomes(piece, cycle, cycle, self.eco)
        self.match(cycle, where, piece, decision, outcomes)
        piece.released = cycle
        early = getattr(piece, "early_completion", None)
        if early is not None:
            piece.completed = early

    def match(self, cycle, where, piece, decision, outcomes):
        legal = [outcome for outcome in outcomes.values() if outcome.verdict == decision.verdict]
        if not legal:
            names = sorted({VERDICT_NAMES[verdict] for verdict, _, _ in outcomes})
            self.fail(cycle, f"{where}: verdict {VERDICT_NAMES[decision.verdict]} is not legal "
                             f"(legal: {', '.join(names)})")
        if decision.verdict == FORWARD:
            legal = [outcome for outcome in legal
                     if (outcome.pointer, outcome.offset) == (decision.pointer, decision.offset)]
            if not legal:
                self.fail(cycle, f"{where}: forward pointer {decision.pointer:#x} offset "
                                 f"{decision.offset} names no legal source")
            source = legal[0].source
            if source.retired is not None:
                self.fail(cycle, f"{where}: forward from command {source.index}, "
                                 "which has already retired")
            piece.forward_source = source
        elif decision.pointer or decision.offset:
            self.fail(cycle, f"{where}: pointer or offset set without a forward")

    def retire(self, cycle, decision):
        piece = self.slots.get(decision.slot)
        if piece is None or piece.retired is not None:
            self.fail(cycle, f"retire for slot {decision.slot}, which holds no piece")
        where = f"retire of command {piece.index}"
        if piece.completed is None:
            self.fail(cycle, f"{where}: no valid completion was accepted for it")
        if decision.verdict != ISSUE or decision.reject or decision.pointer or decision.offset:
            self.fail(cycle, f"{where}: retire needs zero verdict, reject, pointer and offset")
        if decision.tag != piece.command.tag or decision.opcode != piece.command.opcode:
            self.fail(cycle, f"{where}: tag or opcode differs from the command")
        piece.retired = cycle

    # resets

    def reset_event(self, cycle, domain, edge):
        if domain != "core":
            return
        if edge == "begin":
            self.reset()
            self.in_reset = True
        else:
            self.in_reset = False

    def finish(self, drained):
        if not drained:
            return
        if self.waiting_first:
            raise TraceError(f"end: command {self.waiting_first[0].index} has no first decision")
        for piece in self.ledger.pieces:
            if piece.command.opcode == RESERVED:
                continue
            if piece.held and piece.released is None:
                raise TraceError(f"end: command {piece.index} was never released")
            if piece.completed is None:
                raise TraceError(f"end: command {piece.index} was never completed")
            if piece.retired is None:
                raise TraceError(f"end: command {piece.index} completed but never retired")


def check(lines, eco=False, drained=False):
    checker = Checker(eco)
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "EVENT":
            continue
        try:
            cycle = int(fields[1])
            kind = fields[2]
            if kind == "cmd":
                checker.command(cycle, int(fields[3], 16))
            elif kind == "dec":
                checker.decision(cycle, int(fields[3], 16))
            elif kind == "cpl":
                checker.completion(cycle, int(fields[3], 0))
            elif kind == "reset":
                checker.reset_event(cycle, fields[3], fields[4])
        except TraceError as error:
            raise TraceError(f"line {number}: {error}") from None
        except (IndexError, ValueError):
            raise TraceError(f"line {number}: malformed event: {line.strip()}") from None
    checker.finish(drained)
    return checker


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", type=Path)
    parser.add_argument("--eco", action="store_true", help="allow the zero-fill verdict")
    parser.add_argument("--drained", action="store_true",
                        help="require every piece decided, released and retired at the end")
    arguments = parser.parse_args()
    try:
        checker = check(arguments.trace.read_text().splitlines(), arguments.eco, arguments.drained)
    except TraceError as error:
        print(f"{arguments.trace}: {error}", file=sys.stderr)
        return 1
    print(f"{arguments.trace}: {len(checker.ledger.pieces)} commands, all decisions legal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
