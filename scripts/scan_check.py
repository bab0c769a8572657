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
TESTBENCH = ROOT / "tb" / "scan_reset_tb.sv"
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
RECORD_LINE = re.compile(r"^chain (\d+) on (\S+): (\d+) flops")
RESET_VALUE = re.compile(r"\$_SDFFE?_[PN][PN]([01])[PN]?_$")
VALID_FLOP = re.compile(r"(^|/)u_pipeline\.u_valid_array\.valid_q\[")
UNLOAD_LINE = re.compile(r"^unload chain (\d+) cycle (\d+) read (\S+)")
CLOCKS = ("clk", "reg_clk")
SCAN_PORTS = ("scan_en", "scan_in", "scan_out")
REGISTER_RESET = "reg_rst_n"
READY_PORTS = ("cmd_ready", "init_done")
COMMAND_PORTS = ("cmd_valid", "cmd_data", "cmd_ready", "dec_valid", "dec_ready", "dec_data")
# reset flops that the unload does not hold to their reset value
SET_AFTER_RESET = (
    (re.compile(r"(^|[./])(init_done|sweep_active|ready_q)\$"), "set when initialization ends"),
    (re.compile(r"u_free_map\.(free_map\[[0-3]\]\$|fill\[|slot_push_valid\$|group_valid_q\$)|u_slot_queue\.count\["),
     "prefetch of the four lowest slots after initialization"),
    (re.compile(r"u_pipeline\.take_(previous|captured)\[|u_decision_output\.east_data\[|u_result_merge\.hres_\w+\["
                r"|\.pending_data\[|(^|/)hdec_data\["), "data beside a valid flag, loaded from flops without a reset"),
)
BANK = "ocu_index_bank"
SETS = 256
TAIL = 64
SHOWN = 20


@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    segments: list = field(default_factory=list)
    stages: list = field(default_factory=list)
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
                chain.stages.append((instance.name, chain.inversions))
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
                for name, inversions in reversed(part.stages):
                    chain.stages.append((f"{instance.name}/{name}", chain.inversions + inversions))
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
        chain.stages.reverse()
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


def reset_value(name):
    match = RESET_VALUE.search(name)
    return int(match.group(1)) if match else None


def set_after_reset(name):
    return next((reason for pattern, reason in SET_AFTER_RESET if pattern.search(name)), None)


def reset_plan(chains):
    # scan_in bits that load each flop with the opposite of its reset value (ones where it has none), and the
    # scan_out bits that the unload must show once the reset has run; bit k of each is shift cycle k
    cycles = max([len(chain.stages) for chain in chains if chain.error is None] + [1])
    load, unload, checked, valid, stages_of = [], [], [], [], []
    exempt = {}
    for chain in chains:
        stages = chain.stages if chain.error is None else []
        length = len(stages)
        load_bits, unload_bits, checked_bits, valid_bits = 0, 0, 0, 0
        for position, (name, inversions) in enumerate(stages):
            value = reset_value(name)
            loaded = 1 if value is None else 1 - value
            if loaded ^ (chain.inversions - inversions) % 2:
                load_bits |= 1 << (cycles - 1 - position)
            if VALID_FLOP.search(name):
                valid_bits |= 1 << (cycles - 1 - position)
            reason = set_after_reset(name) if value is not None else None
            if reason:
                exempt[reason] = exempt.get(reason, 0) + 1
            elif value is not None:
                checked_bits |= 1 << (length - 1 - position)
                if value ^ inversions % 2:
                    unload_bits |= 1 << (length - 1 - position)
        load.append(load_bits)
        unload.append(unload_bits)
        checked.append(checked_bits)
        valid.append(valid_bits)
        stages_of.append(stages)
    return {"cycles": cycles, "load": load, "unload": unload, "checked": checked, "valid": valid,
            "stages": stages_of, "exempt": exempt}


def valid_flop_misses(level, chains):
    # every valid flop of every bank must be on a chain with a reset to 0
    misses = []
    banks = [""] if level.name == BANK else [instance.name for instance in level.instances if instance.cell == BANK]
    if not banks:
        return misses
    ways = re.search(r"localparam int WAYS = (\d+);", (ROOT / "rtl" / "ocu_pkg.sv").read_text())
    expected = SETS * int(ways.group(1))
    found = {bank: 0 for bank in banks}
    for chain in chains:
        for name, _ in chain.stages:
            if VALID_FLOP.search(name):
                bank = name.split("/")[0] if "/" in name else ""
                found[bank] = found.get(bank, 0) + 1
                if reset_value(name) != 0:
                    misses.append(f"valid flop {name} has no reset to 0")
    for bank, count in found.items():
        print(f"{bank or level.name}: {count} valid flops on the chains")
        if count != expected:
            misses.append(f"{bank or level.name} has {count} valid flops on its chains, not {expected}")
    return misses


def unload_misses(wrong):
    # valid flops by bank, the rest one by one
    misses = []
    valid = {}
    others = []
    for name, (read, value) in wrong.items():
        if VALID_FLOP.search(name):
            valid.setdefault(name.split("/")[0] if "/" in name else "", []).append(name)
        else:
            others.append(f"{name} reads {read} after the reset, its reset value is {value}")
    for bank, names in sorted(valid.items()):
        misses.append(f"{len(names)} valid flops{' of ' + bank if bank else ''} not cleared by the reset, "
                      f"such as {', '.join(sorted(names)[:3])}")
    misses += sorted(others)[:SHOWN]
    if len(others) > SHOWN:
        misses.append(f"{len(others) - SHOWN} more flops with a reset value not at it")
    return misses


def write_setup(work, module, lengths, inversions, plan):
    chains = len(lengths)
    cycles = max(lengths + [0]) * 2 + TAIL
    reset = plan is not None
    width = plan["cycles"] if reset else 1
    ready = next((port for port in READY_PORTS if module.directions.get(port) == "output"), None)
    command = reset and all(port in module.directions for port in COMMAND_PORTS)
    wired = {}
    if reset:
        wired = {plan["core_reset"]: "rst_n", REGISTER_RESET: REGISTER_RESET, ready: "ready"}
    if command:
        wired.update({port: port for port in COMMAND_PORTS if port != ready})
    others = []
    for port in module.ports:
        if port in CLOCKS + SCAN_PORTS:
            continue
        if wired.get(port):
            others.append(f"    .{port}({wired[port]}),")
        elif module.directions.get(port) == "input":
            others.append(f"    .{port}('0),")
    clocks = [f"    .{clock}(clk)," for clock in CLOCKS if clock in module.directions]
    tied = []
    if not reset:
        tied.append("  assign ready = 1'b0;")
    if not command:
        tied += ["  assign dec_valid = 1'b0;", "  assign dec_data = '0;"]

    def bits(values):
        return "'{" + ", ".join(f"{width}'h{value:x}" for value in values) + "}"

    text = "\n".join([
        "package scan_shift_setup_pkg;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"  localparam int INVERT [CHAINS] = '{{{', '.join(map(str, inversions))}}};",
        f"  localparam bit RESET = {int(reset)};",
        f"  localparam bit SKIP_CORE_RESET = {int(reset and plan['skip'])};",
        f"  localparam bit REGISTER_PORT = {int(REGISTER_RESET in module.directions)};",
        f"  localparam bit COMMAND = {int(command)};",
        f"  localparam bit REVIVE = {int(reset and plan['revive'])};",
        f"  localparam int RELOAD = {width};",
        f"  localparam bit [RELOAD-1:0] LOAD [CHAINS] = {bits(plan['load'] if reset else [0] * chains)};",
        f"  localparam bit [RELOAD-1:0] UNLOAD [CHAINS] = {bits(plan['unload'] if reset else [0] * chains)};",
        f"  localparam bit [RELOAD-1:0] CHECKED [CHAINS] = {bits(plan['checked'] if reset else [0] * chains)};",
        f"  localparam bit [RELOAD-1:0] VALID [CHAINS] = {bits(plan['valid'] if reset else [0] * chains)};",
        "endpackage",
        "",
        "module scan_shift_dut (",
        "  input  logic clk,",
        "  input  logic rst_n,",
        f"  input  logic {REGISTER_RESET},",
        "  input  logic scan_en,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out,",
        "  output logic ready,",
        "  input  logic cmd_valid,",
        "  input  logic [127:0] cmd_data,",
        "  input  logic dec_ready,",
        "  output logic dec_valid,",
        "  output logic [95:0] dec_data",
        ");",
        "",
        *tied,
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
    parser = argparse.ArgumentParser(description="Trace a level's scan chains, flush them in four-state "
                                     "simulation and check the reset that follows a shift.")
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--partition", action="append", default=[], type=Path, help="netlist of a partition")
    parser.add_argument("--models", nargs="+", default=[], type=Path, help="cell and macro models")
    parser.add_argument("--records", type=Path, default=ROOT / "build",
                        help="folder with MODULE/RECORD_NAME, the scan insertion run's log of each module")
    parser.add_argument("--record-name", default="3_place.log")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="command that runs WORK/files.f with scan_reset_tb on top")
    parser.add_argument("--core-reset", help="core reset input, active low; when given, a load, that reset and an "
                        "unload follow the flush, and the unload must show every reset flop at its reset value")
    parser.add_argument("--skip-core-reset", action="store_true", help="hold the core reset high after the load")
    parser.add_argument("--revive", action="store_true",
                        help="between the last reset and the command, shift every chain round once with each valid "
                        "flop set and every other flop kept")
    args = parser.parse_args()
    if (args.skip_core_reset or args.revive) and not args.core_reset:
        parser.error("--skip-core-reset and --revive need --core-reset")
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

    plan = None
    if args.core_reset:
        if level.directions.get(args.core_reset) != "input":
            misses.append(f"{args.level} has no input {args.core_reset}, so no reset can follow the shift")
        elif not any(level.directions.get(port) == "output" for port in READY_PORTS):
            misses.append(f"{args.level} has none of {', '.join(READY_PORTS)}, so the end of its reset can't be seen")
        else:
            plan = reset_plan(chains)
            plan.update(core_reset=args.core_reset, skip=args.skip_core_reset, revive=args.revive)
            misses += valid_flop_misses(level, chains)
            checked = sum(bin(bits).count("1") for bits in plan["checked"])
            exempt = sum(plan["exempt"].values())
            print(f"after the reset: {checked} flops held to their reset value, "
                  f"{sum(map(len, plan['stages'])) - checked - exempt} without a reset unchecked")
            for reason, count in plan["exempt"].items():
                print(f"after the reset: {count} flops unchecked, {reason}")
    else:
        print("no reset follows the shift")

    args.work.mkdir(parents=True, exist_ok=True)
    cycles = write_setup(args.work, level, lengths, inversions, plan)
    files = [*args.models, *args.partition, args.netlist, args.work / "scan_shift_setup.sv", TESTBENCH]
    (args.work / "files.f").write_text("".join(f"{Path(path).resolve()}\n" for path in files))

    log = args.work / "sim.log"
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(args.simulator), stdout=output, stderr=subprocess.STDOUT).returncode
    results = [line.strip() for line in open(log) if line.startswith(("chain ", "SCAN ", "reset", "unload", "MISS"))]
    wrong = {}
    for line in results:
        match = UNLOAD_LINE.match(line)
        if match:
            chain, cycle = int(match.group(1)), int(match.group(2))
            stages = plan["stages"][chain]
            name, inversions = stages[len(stages) - 1 - cycle]
            read = int(match.group(3)) ^ inversions % 2 if match.group(3) in ("0", "1") else match.group(3)
            wrong[name] = (read, reset_value(name))
        elif line.startswith("MISS "):
            misses.append(line[5:])
        elif not line.startswith("SCAN "):
            print(f"simulated {line}")
    misses += unload_misses(wrong)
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
