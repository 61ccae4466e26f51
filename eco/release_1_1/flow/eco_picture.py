# the cells that an ECO added, drawn large in red over its level
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="def of the start layout")
parser.add_argument("--eco", required=True, help="def of the ECO's layout")
parser.add_argument("--lef", nargs="+", required=True, help="lef files with every master's size")
parser.add_argument("--image", required=True)
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--list", help="file for the added cells, one a line")
arguments = parser.parse_args()

sizes = {}
for lef in arguments.lef:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    units = 1000
    die = None
    cells = {}
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        die = [int(value) / units for value in match.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for line in section.splitlines():
        found = component.match(line)
        if found:
            name, master, x, y, orientation = found.groups()
            cells[name] = (master, int(x) / units, int(y) / units, orientation)
    if die is None or not cells:
        raise SystemExit(f"{path}: no die area or no placed components")
    return die, cells


def is_fill(master):
    return master.startswith("FILLER") or master.startswith("TAPCELL")


die, start_cells = read_def(arguments.start)
_, eco_cells = read_def(arguments.eco)
added = sorted(name for name, cell in eco_cells.items() if name not in start_cells and not is_fill(cell[0]))
missing = [cell[0] for cell in eco_cells.values() if cell[0] not in sizes]
if missing:
    raise SystemExit(f"no size for {sorted(set(missing))[:5]}")
if arguments.list:
    with open(arguments.list, "w") as listing:
        for name in added:
            master, x, y, _ = eco_cells[name]
            listing.write(f"{name} {master} {x:.3f} {y:.3f}\n")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
cells = layout.layer(3, 0)
new = layout.layer(4, 0)
top.shapes(outline).insert(db.DBox(*die))
for name, (master, x, y, orientation) in eco_cells.items():
    if is_fill(master):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if name in added:
        top.shapes(new).insert(box.enlarged(1.2, 1.2))
    elif width * height > 50:
        top.shapes(macros).insert(box)
    else:
        top.shapes(cells).insert(box)

image_layout = arguments.image + ".oas"
layout.write(image_layout)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(image_layout, True)
view.max_hier()
colours = {1: 0x000000, 2: 0x3060c0, 3: 0xd0d0d0, 4: 0xff0000}
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    colour = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if properties.source_layer == 1 else 0
    properties.width = 2 if properties.source_layer in (1, 4) else 0
    view.set_layer_properties(entry, properties)
    entry.next()
box = db.DBox(*die)
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
height = int(round(arguments.width * box.height() / box.width()))
view.save_image(arguments.image, arguments.width, height)
print(f"{len(added)} added cells drawn")
