"""Open a level's abstract at its edge pins: python3 flow/open_pins.py LEF [GDS]

The abstract's obstructions cover each layer in use over the whole outline and a little beyond it, pins
included, so that every wire onto a pin from outside would short them. Each signal pin on the outline gets a
notch on its own layer, where the level holds only that pin and its own wire. A notch on the layer above as well
let the top's wires meet the level's own wires to neighbouring pins there. With the level's GDS, each notch
stops short of the level's other shapes on its layer by the layer's spacing, since the top's router sees none
of them.

A partition's M5 supply straps are pins only where the top's M8 straps of their net cross them (the plan in
flow/partition_pins.tcl). The top's grid check feeds a partition's power in at the middle of each of its supply
pins, and a whole strap as one pin would put all of that strap's current onto the one stack nearest its
middle, where the top feeds it in fact through every stack along it.
"""
import os
import re
import sys

# wide obstructions keep 72 nm from any wire (the spacing table of M4 and M5); pieces left thinner than
# THINNEST between two notches go too
SIDE = 0.08
DEPTH = 0.15
THINNEST = 0.05
# the deck's spacing on M2 to M7 is 40 nm; a notch keeps 5 nm more from the level's other shapes
CLEARANCE = 0.045
SUPPLY_LAYER = "M5"
PLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "partition_pins.tcl")
LAYER_MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyt")


def plan_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def subtract(box, cut):
    x1, y1, x2, y2 = box
    a1, b1, a2, b2 = cut
    if a2 <= x1 or a1 >= x2 or b2 <= y1 or b1 >= y2:
        return [box]
    pieces = []
    if b1 > y1:
        pieces.append((x1, y1, x2, b1))
    if b2 < y2:
        pieces.append((x1, b2, x2, y2))
    low, high = max(y1, b1), min(y2, b2)
    if a1 > x1:
        pieces.append((x1, low, a1, high))
    if a2 < x2:
        pieces.append((a2, low, x2, high))
    return pieces


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class OwnShapes:
    """The level's shapes on its routing layers, from its GDS."""

    def __init__(self, gds):
        import klayout.db as db

        self.db = db
        self.layout = db.Layout()
        self.layout.read(gds)
        self.top = self.layout.top_cell()
        self.numbers = dict(
            (name, (int(layer), int(datatype)))
            for name, layer, datatype in re.findall(r"(M\d) : (\d+)/(\d+)", open(LAYER_MAP).read())
        )

    def others(self, layer, pin, window, pins):
        """Boxes of the level's shapes near a pin that neither touch it nor are pins, in um."""
        dbu = self.layout.dbu
        to_dbu = lambda box: self.db.Box(*(round(value / dbu) for value in box))
        number = self.layout.find_layer(*self.numbers[layer])
        near = self.db.Region()
        if number is not None:
            near = self.db.Region(self.top.begin_shapes_rec_overlapping(number, to_dbu(window)))
        near = near.merged() & self.db.Region(to_dbu(window))
        touching = near.interacting(self.db.Region(to_dbu(pin)))
        near = near - self.db.Region([to_dbu(box) for box in pins])
        wired = near.interacting(self.db.Region([to_dbu(box) for box in pins]))
        result = []
        for polygon in (near - touching).each():
            box = polygon.bbox()
            on_pin = not (self.db.Region(polygon) & wired).is_empty()
            result.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu, on_pin))
        return result


def clear_notch(cut, pin, side, shapes):
    """Make a notch shallower where the level's other shapes lie ahead of the pin.

    The top's wire runs onto the pin along its track and may end anywhere in the notch, so the notch stops a
    spacing short of any other shape across the pin's own width. Shapes beside the pin are the level's wires to
    neighbouring pins, which the top's wire passes at its track's spacing.

    Notches of neighbouring pins overlap, so a shallower notch alone is opened again by its neighbours. Each
    shape that makes a notch shallower therefore also gives a keep-out: the shape grown by the spacing, within
    the notch and beyond the pin, which stays obstructed whatever the other notches open. A shape beside the
    pin that lies in the notch and joins no pin stays obstructed as it is, or the top's router could land a via
    on it there, and the router keeps its own spacing from it. A neighbouring pin's own wire stays open, since
    the top's wire to that pin meets it."""
    x1, y1, x2, y2 = pin
    a1, b1, a2, b2 = cut
    keepouts = []
    for *box, on_pin in shapes:
        beside = side in ("bottom", "top") and (box[2] <= x1 - CLEARANCE or box[0] >= x2 + CLEARANCE)
        beside = beside or side in ("left", "right") and (box[3] <= y1 - CLEARANCE or box[1] >= y2 + CLEARANCE)
        if beside:
            if on_pin:
                continue
            inside = (max(box[0], cut[0]), max(box[1], cut[1]), min(box[2], cut[2]), min(box[3], cut[3]))
            if inside[0] < inside[2] and inside[1] < inside[3]:
                keepouts.append(inside)
            continue
        grown = (box[0] - CLEARANCE, box[1] - CLEARANCE, box[2] + CLEARANCE, box[3] + CLEARANCE)
        if side == "bottom" and box[3] > y2:
            b2 = min(b2, max(y2, box[1] - CLEARANCE))
            beyond = (cut[0], y2, cut[2], cut[3])
        elif side == "top" and box[1] < y1:
            b1 = max(b1, min(y1, box[3] + CLEARANCE))
            beyond = (cut[0], cut[1], cut[2], y1)
        elif side == "left" and box[2] > x2:
            a2 = min(a2, max(x2, box[0] - CLEARANCE))
            beyond = (x2, cut[1], cut[2], cut[3])
        elif side == "right" and box[0] < x1:
            a1 = max(a1, min(x1, box[2] + CLEARANCE))
            beyond = (cut[0], cut[1], x1, cut[3])
        else:
            continue
        keepout = (max(grown[0], beyond[0]), max(grown[1], beyond[1]), min(grown[2], beyond[2]), min(grown[3], beyond[3]))
        if keepout[0] < keepout[2] and keepout[1] < keepout[3]:
            keepouts.append(keepout)
    return (a1, b1, a2, b2), keepouts


def notches(text, shapes):
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    cuts = {}
    keepouts = {}
    clipped = 0
    pins = {}
    layer = None
    for line in text[: text.index("\n  OBS\n")].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for shape in re.finditer(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body):
            layer = shape.group(1)
            pin = tuple(float(value) for value in shape.groups()[1:])
            x1, y1, x2, y2 = pin
            if y1 <= 0.001:
                side, cut = "bottom", (x1 - SIDE, -1.0, x2 + SIDE, y2 + DEPTH)
            elif y2 >= height - 0.001:
                side, cut = "top", (x1 - SIDE, y1 - DEPTH, x2 + SIDE, height + 1.0)
            elif x1 <= 0.001:
                side, cut = "left", (-1.0, y1 - SIDE, x2 + DEPTH, y2 + SIDE)
            elif x2 >= width - 0.001:
                side, cut = "right", (x1 - DEPTH, y1 - SIDE, width + 1.0, y2 + SIDE)
            else:
                continue
            if shapes is not None:
                window = (cut[0] - CLEARANCE, cut[1] - CLEARANCE, cut[2] + CLEARANCE, cut[3] + CLEARANCE)
                notch, kept = clear_notch(cut, pin, side, shapes.others(layer, pin, window, pins[layer]))
                keepouts.setdefault(layer, []).extend(kept)
                if notch != cut:
                    clipped += 1
                    print(f"{match.group(1)} {layer}: notch {' '.join('%.3f' % v for v in notch)}")
                cut = notch
            cuts.setdefault(layer, []).append(cut)
    return cuts, keepouts, clipped


def strap_heights(plan, macro, height, net):
    """Heights of the top's M8 straps of a net that cross the partition in every placement of it."""
    orientations = dict(re.findall(r"(\w+)\s+\{([^}]*)\}", plan["partition_orientations"]))
    if macro not in orientations:
        return None
    width = float(plan["tie_width"])
    pitch = float(plan["tie_pitch"])
    offsets = dict(re.findall(r"(\w+)\s+(\S+)", plan["tie_offsets"]))
    first = float(offsets[macro]) + (pitch / 2 if net == "VDD" else 0.0)
    heights = []
    centre = first
    while centre <= height + 1e-6:
        heights.append(round(centre, 4))
        centre += pitch
    common = None
    for orientation in orientations[macro].split():
        if orientation in ("R0", "MY"):
            placed = set(heights)
        elif orientation in ("MX", "R180"):
            placed = set(round(height - centre, 4) for centre in heights)
        else:
            raise SystemExit(f"{macro}: no strap plan for orientation {orientation}")
        common = placed if common is None else common & placed
    return [(centre - width / 2, centre + width / 2) for centre in sorted(common)]


def supply_pins(text, plan):
    """Split each M5 supply strap of a partition into pins under the top's M8 straps of its net. A strap
    that ends under an M8 strap has no pin there, since the stack would not fit on it."""
    macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
    counts = {}
    for net in ("VDD", "VSS"):
        spans = strap_heights(plan, macro, height, net)
        if spans is None:
            return text, counts
        match = re.search(rf"  PIN {net}\n(.*?)\n  END {net}\n", text, re.S)
        layer = re.search(rf"(      LAYER {SUPPLY_LAYER} ;\n)((?:        RECT .*\n)+)", match.group(1) + "\n")
        if not layer:
            raise SystemExit(f"{macro}: no {SUPPLY_LAYER} supply pins on {net}")
        pins = []
        for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", layer.group(2)):
            x1, y1, x2, y2 = (float(value) for value in rect)
            for low, high in spans:
                if low >= y1 and high <= y2:
                    pins.append("        RECT  %.3f %.3f %.3f %.3f ;\n" % (x1, low, x2, high))
        if not pins:
            raise SystemExit(f"{macro}: no {net} strap under a strap of the top")
        body = match.group(1) + "\n"
        body = body.replace(layer.group(0), layer.group(1) + "".join(pins), 1)
        text = text[: match.start(1)] + body[:-1] + text[match.end(1):]
        counts[net] = len(pins)
    return text, counts


def main():
    lef = sys.argv[1]
    shapes = OwnShapes(sys.argv[2]) if len(sys.argv) > 2 else None
    text = open(lef).read()
    text, counts = supply_pins(text, plan_settings(PLAN))
    start = text.index("\n  OBS\n") + 1
    end = text.index("\n  END\n", start) + 1
    cuts, keepouts, clipped = notches(text, shapes)
    lines = ["  OBS"]
    count = 0
    for layer, *corners in re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text[start:end]):
        boxes = [tuple(float(value) for value in corners)]
        for cut in cuts.get(layer, []):
            boxes = [piece for box in boxes for piece in subtract(box, cut)]
        boxes = [box for box in boxes if min(box[2] - box[0], box[3] - box[1]) >= THINNEST]
        # keep-outs are listed once, on the layer's first obstruction
        boxes += sorted(set(keepouts.pop(layer, [])))
        lines.append(f"    LAYER {layer} ;")
        lines.extend("     RECT  %.3f %.3f %.3f %.3f ;" % box for box in boxes)
        count += len(boxes)
    open(lef, "w").write(text[:start] + "\n".join(lines) + "\n" + text[end:])
    supply = ", ".join(f"{count} {net} pins" for net, count in counts.items())
    print(f"{lef}: {sum(len(value) for value in cuts.values())} notches ({clipped} clipped to the level's own "
          f"shapes), {count} obstruction boxes{', ' + supply if supply else ''}")


if __name__ == "__main__":
    main()
