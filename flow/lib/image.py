import os
import sys

import klayout.db as db
import klayout.lay as lay

design, picture = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")

technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(design, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2000, 1000)
# a small copy for the run records
stem, extension = os.path.splitext(picture)
view.save_image(f"{stem}_small{extension}", 800, 400)
