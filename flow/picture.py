"""Draw a placed level from its DEF: python3 flow/picture.py DEF PNG [LEF..]"""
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


def main():
    def_file, picture = sys.argv[1:3]
    options = db.LoadLayoutOptions()
    # the reader takes relative LEF paths from the DEF's folder
    options.lefdef_config.lef_files = [os.path.join(KIT, name) for name in KIT_LEFS] + [os.path.abspath(lef) for lef in sys.argv[3:]]
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1600, 1200)


if __name__ == "__main__":
    main()
