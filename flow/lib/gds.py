import os
import sys

import klayout.db as db

design, stream = sys.argv[1], sys.argv[2]
lefs = [path for path in sys.argv[3:] if path.endswith(".lef")]
libraries = [path for path in sys.argv[3:] if path.endswith(".gds")]
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")

technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# each placed cell takes its drawn layout from the kit's streams; the vias that the
# database defines itself are drawn already
sources = []
for path in libraries:
    source = db.Layout()
    source.read(path)
    sources.append(source)
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    name = cell.name
    found = None
    for source in sources:
        if source.has_cell(name):
            found = source.cell(name)
            break
    if found is None:
        if cell.is_empty():
            missing.append(name)
        continue
    cell.clear()
    cell.copy_tree(found)
if missing:
    sys.exit("cells without a drawn layout: " + " ".join(sorted(missing)))

# no time stamps, so that two builds of one database give the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(stream, options)
