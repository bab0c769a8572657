"""Stream a routed level from its DEF, with the cells' own layouts: python3 flow/gds.py DEF GDS [LEF..] [GDS..]

The top names each partition's LEF and routed GDS; a partition keeps its own cell name and its cells' layouts.
"""
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
]
KIT_GDS = ["asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds"]
# the kit's memories have no layout, and stay empty cells that the checks take as black boxes
EMPTY_ALLOWED = ("fakeram",)


def main():
    def_file, gds_file = sys.argv[1:3]
    lefs = [name for name in sys.argv[3:] if name.endswith(".lef")]
    partitions = [name for name in sys.argv[3:] if name.endswith(".gds")]
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    # the platform's setup names its LEF relative to the DEF's folder, which would lose the vias: give every
    # LEF by its full path
    options.lefdef_config.lef_files = [os.path.join(PLATFORM, "lef", name) for name in KIT_LEFS] + [
        os.path.abspath(lef) for lef in lefs
    ]
    # cells as instances, their layouts from the kit's GDS
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    for name in KIT_GDS:
        layout.read(os.path.join(PLATFORM, "gds", name))
    # a partition's copies of the kit's cells are the same layouts, and are skipped; its own cell fills the
    # empty one that the DEF left
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for name in partitions:
        layout.read(name, merge)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            if not cell.name.startswith(EMPTY_ALLOWED):
                missing.append(cell.name)
            cell.ghost_cell = False
    if missing:
        sys.exit(f"no layout for {', '.join(sorted(missing))}")

    # only the design's own cells are written
    for cell in [cell for cell in layout.each_cell() if cell.is_top() and cell.cell_index() != top.cell_index()]:
        cell.prune_cell()
    # no time stamps, so that a layout written again from the same DEF is the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(gds_file, options)
    print(f"wrote {gds_file}: top {top.name}, {len(list(layout.each_cell()))} cells")


if __name__ == "__main__":
    main()
