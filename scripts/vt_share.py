#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_modules  # noqa: E402

FLAVOURS = ("SLVT", "LVT", "RVT", "SRAM")
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
SUFFIX_FLAVOUR = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")


def classify(cell, modules):
    if cell == "assign":
        return "assign"
    if cell in modules:
        return "partition"
    if MACRO.match(cell):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    match = SUFFIX.search(cell)
    if match:
        return SUFFIX_FLAVOUR[match.group(1)]
    return "unknown"


def own_counts(module, modules):
    counts = Counter()
    unknown = Counter()
    for instance in module.instances:
        kind = classify(instance.cell, modules)
        counts[kind] += 1
        if kind == "unknown":
            unknown[instance.cell] += 1
    return counts, unknown


def flat_counts(name, modules, own, depth=0):
    if depth > 16:
        raise ValueError(f"{name} instantiates itself")
    counts = Counter(own[name][0])
    del counts["partition"]
    for instance in modules[name].instances:
        if instance.cell in modules:
            counts.update(flat_counts(instance.cell, modules, own, depth + 1))
    return counts


def share(counts):
    cells = sum(counts[flavour] for flavour in FLAVOURS)
    return cells, (100.0 * counts["SLVT"] / cells if cells else None)


def line(label, counts):
    cells, slvt = share(counts)
    parts = ", ".join(f"{flavour} {counts[flavour]}" for flavour in FLAVOURS)
    extra = f", macros {counts['macro']}" if counts["macro"] else ""
    figure = f"{slvt:.1f}%" if slvt is not None else "n/a"
    return f"{label}: {cells} cells ({parts}{extra}), SLVT {figure}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of the cells, in percent")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    misses = []
    modules = {}
    for path in arguments.netlists:
        try:
            found = read_modules([path])
        except (OSError, ValueError, IndexError) as error:
            print(f"cannot read {path}: {error}")
            print("FAIL vt")
            return 1
        if not found:
            misses.append(f"{path} holds no module")
        modules.update(found)
    if arguments.top not in modules:
        print(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        print("FAIL vt")
        return 1

    own = {name: own_counts(module, modules) for name, module in modules.items()}
    for name, (counts, unknown) in own.items():
        print(line(name, counts))
        for cell, number in sorted(unknown.items()):
            misses.append(f"{name}: {number} instances of {cell}, which is no known flavour, macro or partition")

    flat = flat_counts(arguments.top, modules, own)
    print(line(f"{arguments.top} flat", flat))
    cells, slvt = share(flat)
    if not cells:
        misses.append(f"{arguments.top} holds no standard cell")
    elif slvt > arguments.limit:
        misses.append(f"SLVT share {slvt:.1f}% above {arguments.limit:g}%")

    for miss in misses:
        print(miss)
    print(f"{'FAIL' if misses else 'PASS'} vt")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
