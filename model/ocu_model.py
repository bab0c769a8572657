"""Reference model of the decisions at the ports of jersey_ocu."""

from dataclasses import dataclass, field
from itertools import product

LBA_BITS = 48
LBA_MASK = (1 << LBA_BITS) - 1
GRANULE_BLOCKS = 32
GRANULE_MASK = (1 << (LBA_BITS - 5)) - 1

READ, WRITE, TRIM, RESERVED = 0, 1, 2, 3
OPCODE_NAMES = {"r": READ, "w": WRITE, "t": TRIM, "x": RESERVED}

ISSUE, FORWARD, HOLD, ZERO_FILL = 0, 1, 2, 3
VERDICT_NAMES = {ISSUE: "issue", FORWARD: "forward", HOLD: "hold", ZERO_FILL: "zero-fill"}


@dataclass(frozen=True)
class Command:
    opcode: int
    lba: int
    count: int
    pointer: int = 0
    tag: int = 0

    @classmethod
    def decode(cls, word):
        return cls(opcode=word & 0x3,
                   count=((word >> 2) & 0x1F) + 1,
                   lba=(word >> 7) & LBA_MASK,
                   pointer=(word >> 55) & 0xFFFFFF,
                   tag=(word >> 79) & 0xFFFF)

    def encode(self):
        return (self.opcode
                | ((self.count - 1) << 2)
                | ((self.lba & LBA_MASK) << 7)
                | ((self.pointer & 0xFFFFFF) << 55)
                | ((self.tag & 0xFFFF) << 79))

    def blocks(self):
        return {(self.lba + i) & LBA_MASK for i in range(self.count)}

    def granules(self):
        first = (self.lba >> 5) & GRANULE_MASK
        if (self.lba & 0x1F) + self.count > GRANULE_BLOCKS:
            return [first, (first + 1) & GRANULE_MASK]
        return [first]

    def blocks_in(self, granule):
        return {b for b in self.blocks() if b >> 5 == granule}


@dataclass(frozen=True)
class Decision:
    verdict: int = ISSUE
    release: bool = False
    reject: bool = False
    slot: int = 0
    tag: int = 0
    opcode: int = 0
    pointer: int = 0
    offset: int = 0
    retire: bool = False
    upper: int = 0

    @classmethod
    def decode(cls, word):
        return cls(verdict=word & 0x3,
                   release=bool((word >> 2) & 1),
                   reject=bool((word >> 3) & 1),
                   slot=(word >> 4) & 0x3FF,
                   tag=(word >> 14) & 0xFFFF,
                   opcode=(word >> 30) & 0x3,
                   pointer=(word >> 32) & 0xFFFFFF,
                   offset=(word >> 56) & 0x1F,
                   retire=bool((word >> 61) & 1),
                   upper=word >> 62)

    def encode(self):
        return (self.verdict
                | (int(self.release) << 2)
                | (int(self.reject) << 3)
                | (self.slot << 4)
                | (self.tag << 14)
                | (self.opcode << 30)
                | (self.pointer << 32)
                | (self.offset << 56)
                | (int(self.retire) << 61)
                | (self.upper << 62))


@dataclass
class Outcome:
    verdict: int
    source: object = None
    pointer: int = 0
    offset: int = 0

    def key(self):
        return (self.verdict, self.pointer, self.offset)


def overlaps(a, b):
    return bool(a.blocks() & b.blocks())


def conflicts(older, younger):
    if not overlaps(older, younger):
        return False
    if younger.opcode == READ:
        return older.opcode in (WRITE, TRIM)
    return True


def decide(piece, older, eco=False):
    """Verdict for piece against older outstanding pieces, oldest first.

    Entries of older are (key, Command) pairs; the key of a forward source
    is returned in Outcome.source.
    """
    if piece.opcode in (WRITE, TRIM):
        if any(conflicts(command, piece) for _, command in older):
            return Outcome(HOLD)
        return Outcome(ISSUE)

    writers = [(key, command) for key, command in older
               if command.opcode in (WRITE, TRIM) and overlaps(command, piece)]
    youngest = []
    for granule in piece.granules():
        mine = piece.blocks_in(granule)
        entry = None
        for key, command in writers:
            if command.blocks_in(granule) & mine:
                entry = (key, command)
        youngest.append(entry)
    return read_outcome(piece, youngest, eco)


def read_outcome(piece, youngest, eco=False):
    """Verdict for a read from the youngest writer that meets it in each of its granules.

    youngest holds a (key, Command) pair or None for each granule of piece.
    """
    if all(entry is None for entry in youngest):
        return Outcome(ISSUE)
    for granule, entry in zip(piece.granules(), youngest):
        if entry is None or not piece.blocks_in(granule) <= entry[1].blocks_in(granule):
            return Outcome(HOLD)

    keys = {key for key, _ in youngest}
    if len(keys) != 1:
        return Outcome(HOLD)
    key, source = youngest[0]
    if source.opcode == WRITE:
        return Outcome(FORWARD, key, source.pointer, (piece.lba - source.lba) & LBA_MASK)
    if eco:
        return Outcome(ZERO_FILL, key)
    return Outcome(HOLD)


@dataclass(eq=False)
class Piece:
    index: int
    command: Command
    accepted: int
    slot: int = None
    first: Outcome = None
    first_cycle: int = None
    held: bool = False
    released: int = None
    completed: int = None
    retired: int = None
    forward_source: object = None


@dataclass
class Ledger:
    """Event history of one run since the last core reset."""

    pieces: list = field(default_factory=list)

    def accept(self, command, cycle):
        piece = Piece(len(self.pieces), command, cycle)
        self.pieces.append(piece)
        return piece

    def bounds(self, piece, latest, earliest):
        """Older pieces that must be (lower) and may be (upper) in the lookup.

        A piece counts as certainly visible while its completion has not been
        seen by cycle latest, and possibly visible unless it retired before
        cycle earliest.
        """
        lower, upper = [], []
        for other in self.pieces[:piece.index]:
            if other.command.opcode == RESERVED:
                continue
            if other.completed is None or other.completed > latest:
                lower.append(other)
            elif other.retired is None or other.retired >= earliest:
                upper.append(other)
        return lower, upper

    def legal_outcomes(self, piece, latest, earliest, eco=False):
        """Every outcome that some lookup set between the bounds gives.

        A write or trim needs no search. A read depends only on the youngest
        counted writer of each granule, which is the youngest certain one or a
        younger free one. A choice for both granules is kept when one subset of
        the free pieces gives it: a chosen free piece counts in the other
        granule too, and every younger free piece meeting a granule stays out.
        """
        lower, maybe = self.bounds(piece, latest, earliest)
        command = piece.command
        lower = [other for other in lower if conflicts(other.command, command)]
        maybe = [other for other in maybe if conflicts(other.command, command)]
        outcomes = {}
        if command.opcode in (WRITE, TRIM):
            if not lower:
                outcomes[Outcome(ISSUE).key()] = Outcome(ISSUE)
            if lower or maybe:
                outcomes[Outcome(HOLD).key()] = Outcome(HOLD)
            return outcomes

        granules = command.granules()
        mine = [command.blocks_in(granule) for granule in granules]

        def meets(other, part):
            return other is not None and bool(other.command.blocks_in(granules[part]) & mine[part])

        def index(other):
            return -1 if other is None else other.index

        choices = []
        for part in range(len(granules)):
            floor = None
            for other in lower:
                if meets(other, part):
                    floor = other
            choices.append([floor] + [other for other in maybe
                                      if other.index > index(floor) and meets(other, part)])

        for youngest in product(*choices):
            if any(meets(other, part) and other.index > index(youngest[part])
                   for other in youngest for part in range(len(granules))):
                continue
            entries = [None if other is None else (other, other.command) for other in youngest]
            outcome = read_outcome(command, entries, eco)
            outcomes.setdefault(outcome.key(), outcome)
        return outcomes


def run(events, eco=False):
    """Decisions a legal unit may give for events, in the simplest timing.

    events is a list of ("cmd", Command) and ("cpl", index) items, handled
    one at a time with every lookup seeing exactly the pieces not yet
    completed.  Returns a list of (kind, index, Outcome) with kind first,
    release or retire.
    """
    ledger = Ledger()
    decisions = []
    held = []
    cycle = 0
    for kind, value in events:
        cycle += 1
        if kind == "cmd":
            piece = ledger.accept(value, cycle)
            if value.opcode == RESERVED:
                decisions.append(("first", piece.index, Outcome(ISSUE)))
                continue
            outcome = next(iter(ledger.legal_outcomes(piece, cycle, cycle + 1, eco).values()))
            piece.first = outcome
            decisions.append(("first", piece.index, outcome))
            if outcome.verdict == HOLD:
                held.append(piece)
        elif kind == "cpl":
            piece = ledger.pieces[value]
            if piece.completed is not None or piece in held:
                continue
            piece.completed = cycle
            piece.retired = cycle
            decisions.append(("retire", piece.index, Outcome(ISSUE)))
            for waiter in list(held):
                outcome = next(iter(ledger.legal_outcomes(waiter, cycle, cycle + 1, eco).values()))
                if outcome.verdict != HOLD:
                    held.remove(waiter)
                    decisions.append(("release", waiter.index, outcome))
    return decisions
