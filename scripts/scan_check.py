#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import drivers, model_directions, read_modules  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
TESTBENCH = ROOT / "tb" / "scan_shift_tb.sv"
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
RECORD_LINE = re.compile(r"^chain (\d+) on (\S+): (\d+) flops")
CLOCKS = ("clk", "reg_clk")
SCAN_PORTS = ("scan_en", "scan_in", "scan_out")
TAIL = 64


@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    segments: list = field(default_factory=list)
    inversions: int = 0
    length: int = 0
    start: int = None
    error: str = None


def scan_width(module):
    high, low = module.ranges.get("scan_out", (0, 0))
    return abs(high - low) + 1


def trace(module, library, partitions):
    # each scan_out back to a scan_in, through scan flops, buffers, inverters and partition chains
    driven = drivers(module, library)
    chains = []
    for index in range(scan_width(module)):
        chain = Chain(index)
        net = f"scan_out[{index}]"
        seen = set()
        while chain.error is None:
            if net in seen:
                chain.error = f"loops back to net {net}"
                break
            seen.add(net)
            source = driven.get(net)
            if source is None:
                chain.error = f"net {net} has no driver"
                break
            instance, pin = source
            if instance == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    chain.start = int(match.group(1))
                    if chain.start != index:
                        chain.error = f"starts at scan_in[{chain.start}]"
                else:
                    chain.error = f"reaches input {pin}"
                break
            if SCAN_FLOP.match(instance.cell):
                chain.flops.append(instance.name)
                chain.length += 1
                chain.inversions += pin == "QN"
                net = instance.pins["SI"][0]
            elif instance.cell in partitions:
                inner = partitions[instance.cell]
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match or inner[int(match.group(1))].error:
                    chain.error = f"runs into {instance.name} ({instance.cell}) at {pin}, not a whole chain"
                    break
                part = inner[int(match.group(1))]
                chain.segments.append((instance.name, instance.cell, part.index))
                chain.length += part.length
                chain.inversions += part.inversions
                net = instance.pins["scan_in"][scan_width(library[instance.cell]) - 1 - part.start]
            elif instance.cell == "assign":
                net = instance.pins["A"][instance.pins["Y"].index(net)]
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                chain.inversions += bool(INVERTER.match(instance.cell))
                net = instance.pins["A"][0]
            else:
                chain.error = f"meets {instance.cell} {instance.name} ({pin}) on net {net}"
        chain.flops.reverse()
        chain.segments.reverse()
        chains.append(chain)
    return chains


def coverage(module, chains, partitions):
    misses = []
    placed = {}
    for chain in chains:
        for flop in chain.flops:
            placed.setdefault(flop, []).append(chain.index)
        for name, cell, inner in chain.segments:
            placed.setdefault((name, inner), []).append(chain.index)
    loose = []
    for instance in module.instances:
        if SCAN_FLOP.match(instance.cell):
            members = placed.get(instance.name, [])
            if not members:
                loose.append(instance.name)
            elif len(members) > 1:
                misses.append(f"flop {instance.name} sits on chains {members}")
        elif instance.cell in partitions:
            for inner in range(len(partitions[instance.cell])):
                members = placed.get((instance.name, inner), [])
                if len(members) != 1:
                    misses.append(f"{instance.name} chain {inner} is on {len(members)} chains of the level")
    if loose:
        misses.append(f"{len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
    return misses


def read_record(path):
    if not path.exists():
        return None
    record = {}
    for line in open(path):
        match = RECORD_LINE.match(line)
        if match:
            record[int(match.group(1))] = int(match.group(3))
    return record


def expected_lengths(name, chains, records, partition_records):
    # the scan insertion run's lengths, summed along the partitions a chain runs through
    misses = []
    record = records.get(name)
    expected = []
    if record is None:
        misses.append(f"no scan insertion record for {name}, lengths taken from the netlist")
    for chain in chains:
        own = len(chain.flops)
        if record is not None:
            if chain.error is None and record.get(chain.index, 0) != own:
                misses.append(f"chain {chain.index} of {name} has {own} flops, "
                              f"the insertion run recorded {record.get(chain.index, 0)}")
        if chain.error is not None:
            expected.append(record.get(chain.index, -1) if record is not None else -1)
            continue
        total = record.get(chain.index, 0) if record is not None else own
        for instance, cell, inner in chain.segments:
            inner_record = partition_records.get(cell)
            total += inner_record[inner]
        expected.append(total)
    if record is not None:
        for index in sorted(set(record) - {chain.index for chain in chains}):
            misses.append(f"chain {index} of {name} is recorded but has no scan_out")
    return expected, misses


def write_setup(work, module, lengths, inversions):
    chains = len(lengths)
    cycles = max(lengths + [0]) * 2 + TAIL
    others = []
    for port in module.ports:
        if module.directions.get(port) == "input" and port not in CLOCKS + SCAN_PORTS:
            others.append(f"    .{port}('0),")
    clocks = [f"    .{clock}(clk)," for clock in CLOCKS if clock in module.directions]
    text = "\n".join([
        "package scan_shift_setup_pkg;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"  localparam int INVERT [CHAINS] = '{{{', '.join(map(str, inversions))}}};",
        "endpackage",
        "",
        "module scan_shift_dut (",
        "  input  logic clk,",
        "  input  logic scan_en,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} level (",
        *clocks,
        *others,
        "    .scan_en(scan_en),",
        "    .scan_in(scan_in),",
        "    .scan_out(scan_out)",
        "  );",
        "",
        "endmodule",
        "",
    ])
    (work / "scan_shift_setup.sv").write_text(text)
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Trace a level's scan chains and flush them in four-state simulation.")
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--partition", action="append", default=[], type=Path, help="netlist of a partition")
    parser.add_argument("--models", nargs="+", default=[], type=Path, help="cell and macro models")
    parser.add_argument("--records", type=Path, default=ROOT / "build",
                        help="folder with MODULE/RECORD_NAME, the scan insertion run's log of each module")
    parser.add_argument("--record-name", default="3_place.log")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="command that runs WORK/files.f with scan_shift_tb on top")
    args = parser.parse_args()
    started = time.time()

    library = model_directions(args.models)
    partition_modules = read_modules(args.partition)
    library.update(partition_modules)
    level = read_modules([args.netlist]).get(args.level)
    if level is None:
        sys.exit(f"no module {args.level} in {args.netlist}")

    misses = []
    records = {name: read_record(args.records / name / args.record_name)
               for name in [args.level, *partition_modules]}
    partition_chains = {}
    partition_records = {}
    for name, module in partition_modules.items():
        chains = trace(module, library, {})
        partition_chains[name] = chains
        misses += [f"{name} chain {chain.index} {chain.error}" for chain in chains if chain.error]
        misses += [f"{name}: {miss}" for miss in coverage(module, chains, {})]
        lengths, record_misses = expected_lengths(name, chains, records, {})
        partition_records[name] = lengths
        misses += record_misses

    chains = trace(level, library, partition_chains)
    misses += [f"chain {chain.index} {chain.error}" for chain in chains if chain.error]
    misses += coverage(level, chains, partition_chains)
    lengths, record_misses = expected_lengths(args.level, chains, records, partition_records)
    misses += record_misses
    inversions = [chain.inversions % 2 if chain.error is None else -1 for chain in chains]

    for chain in chains:
        parts = " ".join(f"{name}:{inner}" for name, _, inner in chain.segments)
        print(f"chain {chain.index}: {chain.length} flops traced, {lengths[chain.index]} recorded, "
              f"inverting {inversions[chain.index]}" + (f", through {parts}" if parts else "")
              + (f", BROKEN: {chain.error}" if chain.error else ""))

    plain = [instance.name for instance in level.instances if PLAIN_FLOP.match(instance.cell)]
    for name, module in partition_modules.items():
        plain += [f"{name}/{instance.name}" for instance in module.instances if PLAIN_FLOP.match(instance.cell)]
    if plain:
        print(f"{len(plain)} flops without scan: {', '.join(plain)}")

    args.work.mkdir(parents=True, exist_ok=True)
    cycles = write_setup(args.work, level, lengths, inversions)
    files = [*args.models, *args.partition, args.netlist, args.work / "scan_shift_setup.sv", TESTBENCH]
    (args.work / "files.f").write_text("".join(f"{Path(path).resolve()}\n" for path in files))

    log = args.work / "sim.log"
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(args.simulator), stdout=output, stderr=subprocess.STDOUT).returncode
    results = [line.strip() for line in open(log) if line.startswith(("chain ", "SCAN "))]
    for line in results:
        if line.startswith("chain "):
            print(f"simulated {line}")
    passed = status == 0 and "SCAN PASS" in results
    if not passed:
        misses.append(f"simulation failed (exit {status}), see {log}")

    longest = max(range(len(lengths)), key=lambda index: lengths[index])
    print(f"{args.level}: {len(chains)} chains, longest chain {longest} with {lengths[longest]} flops, "
          f"{cycles} shift cycles at 100 MHz, {time.time() - started:.1f} s")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{'PASS' if not misses else 'FAIL'} scan {args.level}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
