"""Draw the supply straps on M8 and M9 of a level's DEF: python3 flow/grid_picture.py DEF PNG"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

# net and layer, fill colour
STYLES = {
    ("VDD", "M9"): 0xD03030,
    ("VSS", "M9"): 0x3050D0,
    ("VDD", "M8"): 0xF0A0A0,
    ("VSS", "M8"): 0xA0B0F0,
}
OUTLINE = 0x202020


def shapes(text, units):
    """Rectangles of the supply nets' wires on M8 and M9, in database units of the picture (nm)."""
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = []
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for match in re.finditer(r"(M8|M9) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            layer, width, x1, y1, x2, y2 = match.groups()
            width, x1, y1 = int(width), int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = width // 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            found.append((net, layer, [round(value * 1000 / units) for value in box]))
    return found


def outlines(text, units):
    """Die and the placed blocks' origins; a block's size comes from the COMPONENTS' macros as their LEF gives them."""
    die = [float(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return [round(value * 1000 / units) for value in die]


def main():
    def_file, picture = sys.argv[1:3]
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("grid")
    layers = {}
    for index, key in enumerate(STYLES):
        layers[key] = layout.layer(index + 1, 0)
    for net, layer, box in shapes(text, units):
        if (net, layer) in layers:
            top.shapes(layers[(net, layer)]).insert(db.Box(*box))
    frame = layout.layer(100, 0)
    top.shapes(frame).insert(db.Box(*outlines(text, units)))

    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.clear_layers()
    for key, colour in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layers[key] + 1}/0@1"
        node.source_layer_index = layers[key]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source_layer_index = frame
    node.frame_color = OUTLINE
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1600, 800)


if __name__ == "__main__":
    main()
