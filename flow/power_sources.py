"""Write the top's supply feed points under its bumps: python3 flow/power_sources.py DEF [TOML]

The bumps stand on a square array centred on the die, VDD and VSS alternating like a chessboard, each pad
centred between two M9 straps. Each bump feeds the M9 straps of its own net that run under its pad, over the pad's whole length.
With a TOML file the [power] table at its end is written anew, else the table is printed.
"""
import re
import sys

PITCH = 43.2
PAD = 16.0
# the array is centred on the die and set half a strap spacing off the straps, so that a pad covers two straps
# of each net: centred on a strap, a VDD pad covered one VDD strap and a VSS pad two VSS straps, and VDD dropped
# 1.99% at the top
STRAP_SPACING = 5.4
# the chessboard starts with VSS in the south-west corner, which gives the column over the hazard partition,
# the densest load, three VDD bumps of five; with VDD there, VDD dropped 1.39% and VSS 0.84%
FIRST_NET = 1
# a source point is a 1.6 um square; ten of them tile the strap under the pad
ALONG = tuple(-7.2 + 1.6 * step for step in range(10))
NETS = ("VDD", "VSS")
MARK = "# the [power] table below is written by flow/power_sources.py from the top's DEF; do not edit it by hand"


def read_straps(def_file):
    """Upright M9 wires of each supply net, as (x, low y, high y, width) in um."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            width, x1, y1, x2, y2 = (float(value) for value in match.groups())
            if x1 == x2:
                straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units, width / units))
    return die, straps


def feed_points(die, straps):
    points = {net: [] for net in NETS}
    columns = int((die[2] - die[0]) // PITCH)
    rows = int((die[3] - die[1]) // PITCH)
    first_x = (die[2] - die[0] - (columns - 1) * PITCH) / 2
    first_x = STRAP_SPACING / 2 + STRAP_SPACING * round((first_x - STRAP_SPACING / 2) / STRAP_SPACING)
    first_y = (die[3] - die[1] - (rows - 1) * PITCH) / 2
    for row in range(rows):
        for column in range(columns):
            x = die[0] + first_x + column * PITCH
            y = die[1] + first_y + row * PITCH
            net = NETS[(row + column + FIRST_NET) % 2]
            for strap_x, low, high, width in straps[net]:
                if abs(strap_x - x) > (PAD + width) / 2:
                    continue
                for step in ALONG:
                    if low <= y + step <= high:
                        points[net].append((round(strap_x, 3), round(y + step, 3)))
    return points


def table(points):
    lines = [
        MARK,
        "# VDD and VSS bumps alternate on a 43.2 um array centred on the die, twice the M9 strap pitch, each 16 um",
        "# pad centred between two straps, so that it covers two straps of either net",
        "[power]",
    ]
    for net in NETS:
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(set(points[net])))
        lines.append(f"sources.{net} = [{body}]")
    return "\n".join(lines) + "\n"


def main():
    die, straps = read_straps(sys.argv[1])
    points = feed_points(die, straps)
    for net in NETS:
        if not points[net]:
            sys.exit(f"no M9 strap of {net} lies under a bump")
    text = table(points)
    if len(sys.argv) < 3:
        sys.stdout.write(text)
        return
    toml = open(sys.argv[2]).read()
    if MARK in toml:
        toml = toml[:toml.index(MARK)]
    open(sys.argv[2], "w").write(toml.rstrip("\n") + "\n\n" + text)
    print(f"{sys.argv[2]}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
