import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 5:
    sys.exit("usage: eco_image.py DESIGN.def CELLS.txt PICTURE.png LEF...")
design, cell_list, picture = sys.argv[1:4]
lefs = sys.argv[4:]

# cell sizes and classes
masters = {}
for path in lefs:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": "CORE", "size": (0.0, 0.0)}
        elif name and words[:1] == ["CLASS"]:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[:1] == ["SIZE"]:
            masters[name]["size"] = (float(words[1]), float(words[3]))

new_cells = set(open(cell_list).read().split())
if not new_cells:
    sys.exit(f"{cell_list}: no cells")

text = open(design).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
die = db.DBox(*[float(value) / units for value in corners])
regions = [db.DBox(*[float(value) / units for value in found])
           for found in re.findall(r"^\s*- \S+ \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)]
component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
styles = [("cells", 0xdcdcdc), ("macros", 0xf2d391), ("new", 0xc0392b), ("die", 0xffffff), ("regions", 0x1f5fbf)]
layers = {name: layout.layer(number + 1, 0) for number, (name, _) in enumerate(styles)}
shapes = {name: db.Region() for name, _ in styles}

found_new = 0
for name, master, x, y, orient in component.findall(text):
    if master not in masters:
        sys.exit(f"{design}: master {master} of {name} is in no lef file")
    kind = masters[master]["class"]
    if kind.startswith("CORE SPACER") or "antenna" in master or "fill" in master or "decap" in master:
        continue
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    plain = name.replace("\\", "")
    if plain in new_cells:
        found_new += 1
        # a new cell is drawn at least 4 um wide, so that single gates show
        shapes["new"].insert(box.enlarged(2.0, 2.0).to_itype(layout.dbu))
    elif kind.startswith("BLOCK"):
        shapes["macros"].insert(box.to_itype(layout.dbu))
    else:
        shapes["cells"].insert(box.to_itype(layout.dbu))
if found_new == 0:
    sys.exit(f"{design}: none of the cells in {cell_list} is placed")

shapes["die"].insert(die.to_itype(layout.dbu))
for name, region in shapes.items():
    top.shapes(layers[name]).insert(region.merged())
for box in regions:
    top.shapes(layers["regions"]).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                  db.DPoint(box.right, box.bottom), box.p1], 4.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (name, color) in enumerate(styles):
    properties = lay.LayerProperties()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = 0x8a8a8a if name == "die" else color
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
width = 1000
height = round(width * die.height() / die.width())
view.save_image_with_options(picture, width, height, 0, 3, 0.25, die.enlarged(10, 10), False)
print(f"{picture}: {found_new} new cells drawn, {width} x {height} px")
