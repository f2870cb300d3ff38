import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: image.py DESIGN.def PICTURE.png LEF...")
design, picture = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

role_captions = {
    "input_fifo": "input FIFO",
    "scheme1_even": "Scheme 1\neven buffer",
    "scheme1_odd": "Scheme 1\nodd buffer",
    "output_fifo": "output FIFO",
    "scheme2_even": "Scheme 2\neven buffer",
    "scheme2_odd": "Scheme 2\nodd buffer",
}
edge_captions = {
    "west": "host\nstream",
    "east": "buffer\nstream,\nstop\nhandshake",
    "north": "AXI4-Lite, irq, ctl_phase, rst_core_n, rst_power_n",
    "south": "scan, test",
}


def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


# masters from the lef files
masters = {}
for path in lefs:
    with open(path) as lef:
        master = None
        for line in lef:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
                masters[master] = {"class": "", "size": (0.0, 0.0)}
            elif master and fields[:1] == ["CLASS"] and not masters[master]["class"]:
                masters[master]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif master and fields[:1] == ["SIZE"]:
                masters[master]["size"] = (float(fields[1]), float(fields[3]))
            elif master and fields == ["END", master]:
                master = None

# design from the def, without its signal wiring
sections = {}
section = None
design_name = None
units = 1000.0
die = None
with open(design) as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        if section:
            if fields[0] == "END" and fields[1:2] == [section]:
                section = None
            elif section != "NETS":
                sections[section].append(line)
        elif fields[0] == "DESIGN":
            design_name = fields[1]
        elif fields[0] == "UNITS":
            units = float(fields[3])
        elif fields[0] == "DIEAREA":
            numbers = [float(value) / units for value in fields if re.fullmatch(r"-?\d+", value)]
            die = db.DBox(*numbers[:4])
        elif fields[0] in ("COMPONENTS", "PINS", "REGIONS", "GROUPS", "SPECIALNETS", "NETS"):
            section = fields[0]
            sections[section] = []
if design_name is None or die is None or "COMPONENTS" not in sections:
    sys.exit(f"{design}: no design name, die area or components")


def statements(name):
    return [statement.split() for statement in " ".join(sections.get(name, [])).split(" ;") if statement.strip()]


def point(words, index):
    return float(words[index + 1]) / units, float(words[index + 2]) / units


components = []
for words in statements("COMPONENTS"):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            index = words.index(keyword)
            components.append((words[1], words[2], point(words, index + 1), words[index + 5]))

pins = []
for words in statements("PINS"):
    if "SPECIAL" in words or "PLACED" not in words and "FIXED" not in words:
        continue
    index = words.index("PLACED" if "PLACED" in words else "FIXED")
    pins.append((words[1], point(words, index + 1)))

regions = {}
for words in statements("REGIONS"):
    numbers = [float(value) / units for value in words if re.fullmatch(r"-?\d+", value)]
    regions[words[1]] = db.DBox(*numbers[:4])

region_members = set()
for words in statements("GROUPS"):
    if "REGION" in words:
        region_members.update(words[2:words.index("+")])

# power stripes: straight segments of special wiring
stripes = []
for words in statements("SPECIALNETS"):
    segment = []
    for word in words + ["NEW"]:
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            if len(segment) > 2 and "STRIPE" in segment and float(segment[1]) > 0:
                coordinates = [value for value in segment if value == "*" or re.fullmatch(r"-?\d+", value)]
                width = float(coordinates.pop(0)) / units
                previous = None
                ends = []
                for x, y in zip(coordinates[0::2], coordinates[1::2]):
                    x = previous[0] if x == "*" else float(x) / units
                    y = previous[1] if y == "*" else float(y) / units
                    previous = (x, y)
                    ends.append(previous)
                if len(ends) == 2:
                    stripes.append((ends, width))
            segment = []
        elif word not in ("(", ")", "+"):
            segment.append(word)

# macro roles from the block's setup
setup_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", design_name, "setup.tcl")
if not os.path.isfile(setup_path):
    sys.exit(f"no setup for {design_name} at {setup_path}")
with open(setup_path) as setup:
    found = re.search(r"^set macro_roles (\{.*?\n\})", setup.read(), re.MULTILINE | re.DOTALL)
if not found:
    sys.exit(f"{setup_path}: no macro_roles")
roles = tcl_words(tcl_words(found.group(1))[0])

# picture size, with margins for the pin captions
width = 1200
margin_left, margin_right, margin_y = 76, 106, 34
scale = die.width() / (width - margin_left - margin_right)
height = round(die.height() / scale) + 2 * margin_y
target = db.DBox(die.left - margin_left * scale, die.bottom - margin_y * scale,
                 die.right + margin_right * scale, die.top + margin_y * scale)

# captions use klayout's fixed font, which at oversampling 3 and resolution 0.25
# takes 10 px a character and 19 px a line
character_width = 10 * scale
line_height = 19 * scale

# shapes
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(design_name)
styles = [
    ("stripes", 0xeadada, 0xeadada, 0),
    ("cells", 0xd8d8d8, 0xd8d8d8, 0),
    ("region_cells", 0xc2d6ee, 0xc2d6ee, 0),
    ("backing", 0xffffff, 0xffffff, 0),
    ("macros", 0xf2d391, 0x9c7420, 1),
    ("die", 0xffffff, 0x8a8a8a, 1),
    ("regions", 0x1f5fbf, 0x1f5fbf, 2),
    ("pins", 0xc0392b, 0xc0392b, 0),
    ("text", 0x202020, 0x202020, 0),
    ("region_text", 0x1f5fbf, 0x1f5fbf, 0),
]
layers = {name: layout.layer(number + 1, 0) for number, (name, *_) in enumerate(styles)}


def caption(text, layer, x, y, horizontal, vertical, backing=False):
    lines = text.split("\n")
    extent_x = max(len(line) for line in lines) * character_width
    extent_y = len(lines) * line_height
    x = min(max(x, target.left + extent_x * horizontal / 2.0 + 2 * scale),
            target.right - extent_x * (2 - horizontal) / 2.0 - 2 * scale)
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.halign = horizontal
    label.valign = vertical
    top.shapes(layers[layer]).insert(label)
    if backing:
        left = x - extent_x * horizontal / 2.0
        upper = y + extent_y * vertical / 2.0
        box = db.DBox(left, upper - extent_y, left + extent_x, upper)
        top.shapes(layers["backing"]).insert(box.enlarged(3 * scale, 2 * scale))


cells = {name: db.Region() for name in ("cells", "region_cells")}
macro_boxes = {}
for name, master, (x, y), orient in components:
    if master not in masters:
        sys.exit(f"{design}: master {master} of {name} is in no lef file")
    kind = masters[master]["class"]
    size_x, size_y = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = db.DBox(x, y, x + size_x, y + size_y)
    if kind.startswith("BLOCK"):
        macro_boxes[name] = box
    elif kind != "CORE SPACER":
        target_name = "region_cells" if name in region_members else "cells"
        cells[target_name].insert(box.to_itype(layout.dbu))
# closing the gaps narrower than a pixel makes the fill even without hiding empty space
closing = round(scale / 2.0 / layout.dbu)
for name, region in cells.items():
    top.shapes(layers[name]).insert(region.sized(closing).sized(-closing))
for (start, end), stripe_width in stripes:
    top.shapes(layers["stripes"]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], stripe_width))
top.shapes(layers["die"]).insert(die)

for role, pattern, strip, order in zip(*[iter(roles)] * 4):
    found = [name for name in macro_boxes if fnmatch.fnmatchcase(name, pattern)]
    if len(found) != 1:
        sys.exit(f"{design}: macro pattern {pattern} matches {len(found)} macros")
    box = macro_boxes[found[0]]
    top.shapes(layers["macros"]).insert(box)
    caption(role_captions.get(role, role.replace("_", " ")), "text", box.center().x, box.center().y, 1, 1)

for name, box in regions.items():
    top.shapes(layers["regions"]).insert(box)
    caption(name.replace("_", " "), "region_text", box.left + 6 * scale, box.top - 5 * scale, 0, 0, backing=True)

# pins by edge, as ticks across it, with one caption per cluster
tick = 9 * scale
clusters = {}
for name, (x, y) in pins:
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distances, key=distances.get)
    clusters.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
    outward = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}[edge]
    inner = db.DPoint(x - outward[0] * tick * 0.4, y - outward[1] * tick * 0.4)
    outer = db.DPoint(x + outward[0] * tick, y + outward[1] * tick)
    top.shapes(layers["pins"]).insert(db.DBox(inner, outer).enlarged(0.3, 0.3))
gap = tick + 4 * scale
for edge, members in clusters.items():
    members.sort()
    runs = [[members[0]]]
    for member in members[1:]:
        if member[0] - runs[-1][-1][0] > 40 * scale:
            runs.append([])
        runs[-1].append(member)
    for run in runs:
        middle = (run[0][0] + run[-1][0]) / 2.0
        text = run[0][1] if len(run) == 1 else edge_captions.get(edge, edge)
        if edge == "west":
            caption(text, "text", die.left - gap, middle, 2, 1)
        elif edge == "east":
            caption(text, "text", die.right + gap, middle, 0, 1)
        elif edge == "north":
            caption(text, "text", middle, die.top + gap, 1, 2)
        else:
            caption(text, "text", middle, die.bottom - gap, 1, 0)

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (name, fill, frame, line_width) in enumerate(styles):
    properties = lay.LayerProperties()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if name in ("die", "regions") else 0
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(picture, width, height, 0, 3, 0.25, target, False)
print(f"{picture}: {width} x {height} px, {os.path.getsize(picture)} bytes")
