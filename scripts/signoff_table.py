"""python3 scripts/signoff_table.py LEVEL=RUN_FOLDER [LEVEL=RUN_FOLDER ..]"""
import csv
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")


def endpoint_slacks(folder, mode, corner):
    """worst and total negative slack (ns) for setup and hold in one timing session"""
    table = folder / "timing" / mode / corner / "sta.tsv"
    worst = {"max": None, "min": None}
    total = {"max": 0.0, "min": 0.0}
    with open(table, newline="") as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            kind, slack = row[1], float(row[4])
            if worst[kind] is None or slack < worst[kind]:
                worst[kind] = slack
            if slack < 0:
                total[kind] += slack
    if worst["max"] is None or worst["min"] is None:
        sys.exit(f"{table}: no setup or hold slack")
    return worst, total


def overflow(level):
    """tracks over the global router's adjusted capacity after repair"""
    log = (Path("build") / level / "5_global_route.log").read_text()
    found = re.findall(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", log)
    if found:
        return int(found[-1][1])
    # with no edge left over after the incremental route, the last congestion report holds the figure
    if "Final congestion report" not in log:
        sys.exit(f"build/{level}/5_global_route.log: no overflow figure")
    last = log[log.rindex("Final congestion report"):]
    # an incremental route that left overflow and rerouted without a later figure gives its own count
    left = re.findall(r"left an overflow of (\d+)\. Rerouting", last)
    if left:
        return f"{left[-1]} before a last reroute"
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)", last, re.M)
    if not total:
        sys.exit(f"build/{level}/5_global_route.log: no total in the last congestion report")
    return int(total.group(3))


def figure(figures, name):
    if name not in figures:
        sys.exit(f"report.json has no figure {name}")
    return figures[name]


def rows(level, folder):
    report = json.loads((folder / "report.json").read_text())
    figures = report["figures"]
    modes = sorted({key.split("_")[2] for key in figures if key.startswith("setup_slack_") and key.count("_") == 4})
    for mode in modes:
        cells = [level, mode]
        for corner in CORNERS:
            worst, total = endpoint_slacks(folder, mode, corner)
            cells.append(f"{1000 * worst['max']:+.1f} / {1000 * total['max']:.1f}")
            cells.append(f"{1000 * worst['min']:+.1f} / {1000 * total['min']:.1f}")
        cells += [
            str(figure(figures, "router_violations")),
            str(overflow(level)),
            f"{figure(figures, 'placed_cells'):,}",
            f"{figure(figures, 'utilisation_pct'):.1f}",
            f"{1000 * figure(figures, 'clock_latency_ns'):.0f} / {1000 * figure(figures, 'clock_skew_ns'):.0f}",
            f"{figure(figures, 'ir_drop_pct'):.2f}",
            f"{figure(figures, 'power_mw'):.1f}",
            report["verdict"].split()[0] if isinstance(report["verdict"], str) else str(report["verdict"]),
        ]
        yield cells


def main():
    header = [
        "Level", "Mode", "Setup SS WNS / TNS ps", "Hold SS WNS / TNS ps", "Setup FF WNS / TNS ps",
        "Hold FF WNS / TNS ps", "Router DRC", "Overflow", "Cells", "Utilization %",
        "Insertion / skew ps", "IR drop %", "Power mW", "Verdict",
    ]
    table = [header]
    for argument in sys.argv[1:]:
        level, folder = argument.split("=", 1)
        table += list(rows(level, Path(folder)))
    if len(table) == 1:
        sys.exit("no run given")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in table:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
