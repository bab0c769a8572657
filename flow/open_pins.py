"""Open a level's abstract at its edge pins: python3 flow/open_pins.py LEF

The abstract's obstructions cover each layer in use over the whole outline and a little beyond it, pins
included, so that every wire onto a pin from outside would short them. Each signal pin on the outline gets a
notch on its own layer, where the level holds only that pin and its own wire. A notch on the layer above as well
let the top's wires meet the level's own wires to neighbouring pins there.
"""
import re
import sys

# wide obstructions keep 72 nm from any wire (the spacing table of M4 and M5); pieces left thinner than
# THINNEST between two notches go too
SIDE = 0.08
DEPTH = 0.15
THINNEST = 0.05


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


def notches(text):
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    cuts = {}
    for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for shape in re.finditer(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body):
            layer = shape.group(1)
            x1, y1, x2, y2 = (float(value) for value in shape.groups()[1:])
            if y1 <= 0.001:
                cut = (x1 - SIDE, -1.0, x2 + SIDE, y2 + DEPTH)
            elif y2 >= height - 0.001:
                cut = (x1 - SIDE, y1 - DEPTH, x2 + SIDE, height + 1.0)
            elif x1 <= 0.001:
                cut = (-1.0, y1 - SIDE, x2 + DEPTH, y2 + SIDE)
            elif x2 >= width - 0.001:
                cut = (x1 - DEPTH, y1 - SIDE, width + 1.0, y2 + SIDE)
            else:
                continue
            cuts.setdefault(layer, []).append(cut)
    return cuts


def main():
    lef = sys.argv[1]
    text = open(lef).read()
    start = text.index("\n  OBS\n") + 1
    end = text.index("\n  END\n", start) + 1
    cuts = notches(text)
    lines = ["  OBS"]
    count = 0
    for layer, *corners in re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text[start:end]):
        boxes = [tuple(float(value) for value in corners)]
        for cut in cuts.get(layer, []):
            boxes = [piece for box in boxes for piece in subtract(box, cut)]
        boxes = [box for box in boxes if min(box[2] - box[0], box[3] - box[1]) >= THINNEST]
        lines.append(f"    LAYER {layer} ;")
        lines.extend("     RECT  %.3f %.3f %.3f %.3f ;" % box for box in boxes)
        count += len(boxes)
    open(lef, "w").write(text[:start] + "\n".join(lines) + "\n" + text[end:])
    print(f"{lef}: {sum(len(value) for value in cuts.values())} notches, {count} obstruction boxes")


if __name__ == "__main__":
    main()
