#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TESTBENCH = ROOT / "tb" / "reset_tb.sv"
SHOWN = ("MISS", "rst_n held", "cmd_ready rose", "decision", "checked", "RESET", "ERROR")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run of jersey_ocu from an unknown start.")
    parser.add_argument("--name", required=True, help="what the run is of, for the report")
    parser.add_argument("--files", nargs="+", required=True, type=Path, help="models and design sources")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="command that runs WORK/files.f with reset_tb on top")
    args = parser.parse_args()

    missing = [str(path) for path in args.files if not path.exists()]
    if missing:
        sys.exit(f"FAIL reset {args.name}: missing {' '.join(missing)}")
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "files.f").write_text("".join(f"{path.resolve()}\n" for path in [*args.files, TESTBENCH]))

    started = time.time()
    log = args.work / "sim.log"
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(args.simulator), stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - started

    lines = [line.rstrip() for line in open(log) if line.startswith(SHOWN)]
    for line in lines:
        print(f"{args.name}: {line}")
    passed = status == 0 and "RESET PASS" in lines
    print(f"{'PASS' if passed else 'FAIL'} reset {args.name}, {seconds:.1f} s" + ("" if passed else f", see {log}"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
