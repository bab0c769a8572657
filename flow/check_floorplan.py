"""Hold a placed level and the flow's settings to the floorplan and scan targets.

python3 flow/check_floorplan.py LEVEL FOLDER [--settings DIR]

FOLDER holds the level's 3_place.def and 3_place.v; DIR holds plan.tcl and LEVEL/config.tcl (default flow).
At the top, each partition's view is read from FOLDER/../PARTITION/views/PARTITION.lef.
Exit 1 with one line per miss.
"""
import argparse
import fnmatch
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
PARTITIONS = ("ocu_index_bank", "ocu_hazard")
TOP_LAYER = {"ocu_index_bank": 5, "ocu_hazard": 5, "jersey_ocu": 7}
UTILIZATION = {"ocu_index_bank": 0.52, "ocu_hazard": 0.54}
SCAN_CHAINS = {"ocu_index_bank": 2, "ocu_hazard": 2, "jersey_ocu": 12}
MAX_CHANNEL = 12.0
LINK_DEPTH = 64
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def tcl_settings(path):
    """Plain 'set name value' lines of a settings file, values as written."""
    settings = {}
    for line in open(path):
        sourced = re.match(r"\s*source\s+(\S+)\s*$", line)
        if sourced:
            settings.update(tcl_settings(sourced.group(1)))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def lef_pin_edges(path):
    """Edges of each block's outline that its signal pins lie on, as the unturned block has them."""
    edges = {}
    name = size = None
    pin = use = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            edges[name] = set()
        elif words[0] == "SIZE" and name:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "RECT" and pin and use == "SIGNAL" and size:
            a0, b0, a1, b1 = (float(v) for v in words[1:5])
            distance = {"west": a0, "east": size[0] - a1, "south": b0, "north": size[1] - b1}
            edges[name].add(min(distance, key=distance.get))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return edges


def turned_edge(edge, orient):
    """Where an edge of the unturned block lies once the block is placed."""
    if orient in ("MX", "R180") and edge in ("south", "north"):
        edge = {"south": "north", "north": "south"}[edge]
    if orient in ("MY", "R180") and edge in ("west", "east"):
        edge = {"west": "east", "east": "west"}[edge]
    return edge


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, DEF_ORIENT.get(orient, orient)))
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if name and place and not (use and use.group(1) in ("POWER", "GROUND")):
            pins.append((name.group(1).replace("\\", ""), layer.group(1) if layer else "",
                         int(place.group(1)) / units, int(place.group(2)) / units))
    supply_layers = set()
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s", section.group(1)))
    return die, components, pins, supply_layers


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and port nets, from a flat structural netlist."""
    text = re.sub(r"//.*", "", open(path).read())
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net
        instances[name.lstrip("\\")] = (cell, pins)
    assigns = {left.strip(): right.strip() for left, right in re.findall(r"assign\s+(.+?)\s*=\s*(.+?);", text)}
    return instances, assigns


DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def oriented_pin_edge(orient):
    """fakeram pins lie on the west edge of the unturned macro."""
    return "east" if orient in ("MY", "R180") else "west"


def check(level, folder, settings_dir):
    misses = []
    plan = tcl_settings(os.path.join(settings_dir, "plan.tcl"))
    config = tcl_settings(os.path.join(settings_dir, level, "config.tcl"))
    die, components, pins, supply_layers = read_def(os.path.join(folder, "3_place.def"))
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    views = [os.path.join(folder, "..", part, "views", part + ".lef") for part in PARTITIONS
             if level not in PARTITIONS and os.path.exists(os.path.join(folder, "..", part, "views", part + ".lef"))]
    sizes = lef_sizes([os.path.join(KIT_LEF, name) for name in os.listdir(KIT_LEF) if name.endswith(".lef")] + views)
    pin_edges = {}
    for view in views:
        pin_edges.update(lef_pin_edges(view))

    def box(component):
        name, master, x, y, orient = component
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        return x, y, x + w, y + h

    macros = [c for c in components if c[1].startswith("fakeram") or c[1] in PARTITIONS]
    cells = [c for c in components if c not in macros]

    # utilization
    if level in PARTITIONS:
        target = float(config.get("utilization", "0"))
        if abs(target - UTILIZATION[level]) > 1e-6:
            misses.append(f"starting utilization {target} is not {UTILIZATION[level]}")
        area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components if not c[1].startswith(PHYSICAL))
        utilization = area / (width * height)
        if not UTILIZATION[level] - 0.01 <= utilization <= UTILIZATION[level] + 0.08:
            misses.append(f"placed utilization {utilization:.3f} is far from {UTILIZATION[level]}")

    # macros: inside, apart, turned as planned, pin edges clear of cells by the halo
    pin_halo = float(config.get("pin_halo", "0"))
    edge_halo = float(config.get("edge_halo", "0"))
    boxes = {c[0]: box(c) for c in macros}
    for name, (a0, b0, a1, b1) in boxes.items():
        if a0 < x0 - 1e-6 or b0 < y0 - 1e-6 or a1 > x1 + 1e-6 or b1 > y1 + 1e-6:
            misses.append(f"macro {name} lies outside the die")
        for other, (c0, d0, c1, d1) in boxes.items():
            if other > name and a0 < c1 and c0 < a1 and b0 < d1 and d0 < b1:
                misses.append(f"macros {name} and {other} overlap")
    orientations = re.findall(r"(\w+)\s+\{([^}]*)\}", config.get("macro_orientations", ""))
    for master, wanted in orientations:
        placed = sorted((c for c in macros if c[1] == master), key=lambda c: (round(c[2], 3), c[3]))
        found = [c[4] for c in placed]
        unit = wanted.split()
        wanted = " ".join(unit[i % len(unit)] for i in range(len(found)))
        if found != wanted.split():
            misses.append(f"{master} macros turned {' '.join(found)}, planned {wanted}")
    for component in macros:
        if not component[1].startswith("fakeram"):
            continue
        a0, b0, a1, b1 = boxes[component[0]]
        west = pin_halo if oriented_pin_edge(component[4]) == "west" else edge_halo
        east = pin_halo if oriented_pin_edge(component[4]) == "east" else edge_halo
        keep_out = (a0 - west, b0 - edge_halo, a1 + east, b1 + edge_halo)
        for cell in cells:
            if cell[1].startswith(PHYSICAL):
                continue
            c0, d0, c1, d1 = box(cell)
            if c0 < keep_out[2] - 1e-6 and keep_out[0] < c1 - 1e-6 and d0 < keep_out[3] - 1e-6 and keep_out[1] < d1 - 1e-6:
                misses.append(f"cell {cell[0]} lies in the keep-out of macro {component[0]}")
                break

    # pins on their planned edges, on allowed layers
    sides = re.findall(r"(\w+)\s+(\S+)", config.get("pin_sides", ""))
    top_layer = TOP_LAYER[level]
    for name, layer, x, y in pins:
        for edge, pattern in sides:
            if fnmatch.fnmatchcase(name, pattern):
                at = {"left": abs(x - x0), "right": abs(x - x1), "bottom": abs(y - y0), "top": abs(y - y1)}[edge]
                if at > 0.5:
                    misses.append(f"pin {name} is not on the {edge} edge")
                break
        else:
            misses.append(f"pin {name} has no planned edge")
        if layer.startswith("M") and int(layer[1:]) > top_layer:
            misses.append(f"pin {name} on {layer}, above M{top_layer}")

    # routing layers of the flow
    for kind in ("signal_layers", "clock_layers"):
        layers = re.match(r"M(\d)-M(\d)$", config.get(kind, ""))
        if not layers or int(layers.group(2)) > top_layer:
            misses.append(f"{kind.replace('_', ' ')} {config.get(kind)} reach above M{top_layer}")
        elif kind == "signal_layers" and level not in PARTITIONS and int(layers.group(2)) < top_layer:
            misses.append(f"signal layers {config.get(kind)} stop below M{top_layer}, where the top crosses its partitions")

    # top outline: exactly 2:1, channels between partitions at most 12 um
    if level not in PARTITIONS:
        if abs(width - 2 * height) > 1e-3:
            misses.append(f"die {width:.3f} x {height:.3f} is not 2:1")
        placed = [c for c in macros if c[1] in PARTITIONS]
        for master in PARTITIONS:
            if master not in sizes:
                misses.append(f"no view of partition {master}")
        placed = [c for c in placed if c[1] in sizes]
        parts = sorted((boxes[c[0]] for c in placed), key=lambda b: (b[0], b[1]))
        for first in parts:
            for second in parts:
                overlap_y = min(first[3], second[3]) - max(first[1], second[1])
                overlap_x = min(first[2], second[2]) - max(first[0], second[0])
                gap_x = second[0] - first[2]
                gap_y = second[1] - first[3]
                if overlap_y > 0 and 0 <= gap_x and gap_x - MAX_CHANNEL > 1e-3 and \
                        not any(p[0] >= first[2] and p[2] <= second[0] and min(p[3], first[3]) > max(p[1], first[1]) for p in parts):
                    misses.append(f"channel of {gap_x:.2f} um between partitions")
                if overlap_x > 0 and 0 <= gap_y and gap_y - MAX_CHANNEL > 1e-3 and \
                        not any(p[1] >= first[3] and p[3] <= second[1] and min(p[2], first[2]) > max(p[0], first[0]) for p in parts):
                    misses.append(f"channel of {gap_y:.2f} um between partitions")

        # partitions turned as planned, and each bank's pin edge across the spine from another bank's
        if "partition_orientations" not in config:
            misses.append("no planned orientations of the partitions")
        for master, wanted in re.findall(r"(\w+)\s+\{([^}]*)\}", config.get("partition_orientations", "")):
            found = [c[4] for c in sorted((c for c in placed if c[1] == master), key=lambda c: c[0])]
            if found != wanted.split():
                misses.append(f"{master} partitions turned {' '.join(found)}, planned {wanted}")
        banks = [c for c in placed if c[1] == "ocu_index_bank"]
        for bank in banks:
            a0, b0, a1, b1 = boxes[bank[0]]
            edges = {turned_edge(edge, bank[4]) for edge in pin_edges.get(bank[1], ())}
            facing = False
            for other in banks:
                c0, d0, c1, d1 = boxes[other[0]]
                other_edges = {turned_edge(edge, other[4]) for edge in pin_edges.get(other[1], ())}
                if min(a1, c1) - max(a0, c0) <= 0:
                    continue
                if edges == {"south"} and other_edges == {"north"} and 0 <= b0 - d1 <= MAX_CHANNEL + 1e-3:
                    facing = True
                if edges == {"north"} and other_edges == {"south"} and 0 <= d0 - b1 <= MAX_CHANNEL + 1e-3:
                    facing = True
            if not facing:
                misses.append(f"pin edge of {bank[0]} ({' '.join(sorted(edges))}) does not face the spine")

        # supplies on M8 and M9 above the signal layers
        for layer in ("M8", "M9"):
            if layer not in supply_layers:
                misses.append(f"no supply straps on {layer}")

    # scan chains: each from its scan_in through SI and QN to its scan_out, one clock port each
    instances, assigns = read_netlist(os.path.join(folder, "3_place.v"))
    scan_loads = {}
    passes = {}
    drivers = {}
    for name, (cell, pin_nets) in instances.items():
        for pin, net in pin_nets.items():
            if pin in ("Y", "QN", "Q", "GCLK", "L", "H"):
                drivers[net] = name
            elif pin == "SI":
                scan_loads.setdefault(net, []).append((name, "QN"))
            elif cell in PARTITIONS and pin.startswith("scan_in["):
                scan_loads.setdefault(net, []).append((name, "scan_out" + pin[len("scan_in"):]))
            elif pin == "A" and cell.startswith(("BUF", "INV", "CKINV", "HB")):
                passes.setdefault(net, []).append(name)

    def next_flops(net, depth=0):
        """Scan flops whose SI this net reaches, through buffers and inverters, and the nets passed."""
        found = list(scan_loads.get(net, []))
        if depth < LINK_DEPTH:
            for buffer in passes.get(net, []):
                found += next_flops(instances[buffer][1].get("Y", ""), depth + 1)
        return found

    def reaches(net, target, depth=0):
        if net == target or assigns.get(target) == net:
            return True
        return depth < LINK_DEPTH and any(reaches(instances[b][1].get("Y", ""), target, depth + 1) for b in passes.get(net, []))

    def clock_port(flop):
        net = instances[flop][1].get("CLK", instances[flop][1].get("clk", ""))
        for _ in range(64):
            if net in ("clk", "reg_clk"):
                return net
            source = drivers.get(net)
            if source is None:
                return net
            cell, pin_nets = instances[source]
            net = pin_nets.get("CLK") if cell.startswith("ICG") else pin_nets.get("A", "")
        return net

    # a partition's chain counts as one link of the top's chain
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    not_last = config.get("scan_not_last", "").split()
    reached = set()
    expected = SCAN_CHAINS[level]
    for chain in range(expected):
        net = f"scan_in[{chain}]"
        ports = set()
        length = 0
        last = None
        while True:
            following = next_flops(net)
            if len(following) != 1 or following[0] in reached:
                break
            link = following[0]
            reached.add(link)
            last = link[0]
            ports.add(clock_port(last))
            length += 1
            net = instances[last][1].get(link[1], "")
        if not reaches(net, f"scan_out[{chain}]"):
            misses.append(f"chain {chain} does not end at scan_out[{chain}] ({length} links)")
        if len(ports) > 1:
            misses.append(f"chain {chain} mixes clocks {sorted(ports)}")
        if length == 0:
            misses.append(f"chain {chain} holds no flop")
        if last and any(fnmatch.fnmatchcase(last, pattern) for pattern in not_last):
            misses.append(f"chain {chain} ends on {last}")
    stitched = {link[0] for link in reached if link[1] == "QN"}
    if stitched != scan_flops:
        misses.append(f"{len(scan_flops - stitched)} scan flops are on no chain")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder")
    parser.add_argument("--settings", default="flow")
    arguments = parser.parse_args()
    misses = check(arguments.level, arguments.folder, arguments.settings)
    for miss in misses:
        print(miss)
    print(f"{arguments.level}: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
