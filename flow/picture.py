import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 600, 2400)
