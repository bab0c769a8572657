"""Draw a level from its DEF: python3 flow/picture.py DEF PNG [LEF..]"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
]

# filler and tap cells cover every row, so they are left out, and shapes are drawn as outlines
HIDDEN_CELLS = ("FILLER", "TAPCELL", "DECAP")
STYLE = [
    # layer, frame colour, fill colour, filled
    ("OUTLINE", 0x808080, 0x404040, True),
    ("PLACEMENT_BLK", 0x3070ff, 0x3070ff, False),
    ("M5.POWER", 0x00b0b0, 0x00b0b0, False),
    ("M8.POWER", 0xd0a000, 0xd0a000, False),
    ("M9.POWER", 0x30c030, 0x30c030, False),
]
MACRO_COLOUR = 0xff4040


def main():
    def_file, picture = sys.argv[1:3]
    options = db.LoadLayoutOptions()
    # the reader takes relative LEF paths from the DEF's folder
    options.lefdef_config.lef_files = [os.path.join(KIT, name) for name in KIT_LEFS] + [os.path.abspath(lef) for lef in sys.argv[3:]]
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    options.lefdef_config.special_routing_suffix = ".POWER"
    options.lefdef_config.special_routing_datatype = 40
    view = lay.LayoutView(True)
    view.load_layout(def_file, options, False)
    cellview = view.active_cellview()
    layout = cellview.layout()
    top = cellview.cell

    for instance in list(top.each_inst()):
        if instance.cell.name.startswith(HIDDEN_CELLS):
            instance.delete()

    # macros and partitions get a box of their own above the cells
    macro_layer = layout.layer(db.LayerInfo("MACRO"))
    least_area = 100 / layout.dbu ** 2
    for instance in list(top.each_inst()):
        box = instance.cell.bbox()
        if not instance.cell.name.startswith("VIA") and box.width() * box.height() > least_area:
            top.shapes(macro_layer).insert(instance.bbox())

    sources = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        source = f"{info.layer}/{info.datatype}" if info.layer >= 0 else info.name
        if info.name not in sources or info.datatype == 0:
            sources[info.name] = source
    view.clear_layers()
    for name, frame, fill, filled in STYLE + [("MACRO", MACRO_COLOUR, MACRO_COLOUR, False)]:
        # a partition's grid ends at M5, and the top's straps start at M8
        if name not in sources:
            continue
        node = lay.LayerPropertiesNode()
        node.source = sources[name]
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = 0 if filled else 1
        node.width = 2 if name == "MACRO" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1600, 1200)


if __name__ == "__main__":
    main()
