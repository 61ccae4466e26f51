import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="routed def of the base layout")
parser.add_argument("--eco", required=True, help="routed def of the ECO's layout")
parser.add_argument("--used", required=True, help="table of the used spares")
parser.add_argument("--changed", required=True, help="list of the changed nets")
parser.add_argument("--lef", nargs="+", required=True, help="lef files with every drawn master's size")
parser.add_argument("--block-lef", nargs="*", default=[], help="abstracts of partitions, drawn as outlines")
parser.add_argument("--image", required=True)
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--list", help="file for what was drawn")
arguments = parser.parse_args()


def read_sizes(path):
    sizes = {}
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
    return sizes


sizes = {}
for lef in arguments.lef:
    sizes.update(read_sizes(lef))
blocks = {}
for lef in arguments.block_lef:
    blocks.update(read_sizes(lef))
sizes.update(blocks)

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no {name} section")
    return text[start:end]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise SystemExit(f"{path}: no die area")
    die = [int(value) / units for value in match.groups()]
    cells = {}
    for found in component.finditer(section(text, "COMPONENTS", path)):
        name, master, x, y, orientation = found.groups()
        cells[name] = (master, int(x) / units, int(y) / units, orientation)
    if not cells:
        raise SystemExit(f"{path}: no placed components")
    return text, units, die, cells


def cell_box(cell):
    master, x, y, orientation = cell
    if master not in sizes:
        raise SystemExit(f"no size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# used spares and changed nets
used = list(csv.DictReader(open(arguments.used)))
changed = {}
for line in open(arguments.changed):
    if line.startswith("#") or not line.strip():
        continue
    net, length, pins = line.rstrip("\n").split("\t")
    changed[net] = (float(length), int(pins))
if not used or not changed:
    raise SystemExit("no used spares or no changed nets")

_, _, _, start_cells = read_def(arguments.start)
text, units, die, cells = read_def(arguments.eco)

# a used spare that the ECO moved would be drawn where the start layout does
# not have it, so it stops the picture
for spare in used:
    name = spare["instance"]
    if name not in cells or name not in start_cells:
        raise SystemExit(f"used spare {name} is not in both layouts")
    if cells[name][1:] != start_cells[name][1:]:
        raise SystemExit(f"used spare {name} moved from {start_cells[name][1:]} to {cells[name][1:]}")

# wires of the changed nets
statements = {}
current = None
for line in section(text, "NETS", arguments.eco).splitlines():
    words = line.split()
    if words[:1] == ["-"]:
        current = statements.setdefault(words[1], []) if words[1] in changed else None
    if current is not None:
        current.append(line)


def wire_segments(net, statement):
    parts = statement.split("+ ROUTED", 1)
    if len(parts) == 1:
        return []
    body = parts[1].rstrip().removesuffix(";")
    segments = []
    for piece in body.split(" NEW "):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        rect = False
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in ((4,) if rect else (2, 3)) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
                    raise SystemExit(f"{net}: unparsed wire '{piece.strip()}'")
                if not rect:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                rect = False
                index = close + 1
                continue
            if token == "RECT":
                rect = True
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token != "TAPER" and not (points and re.fullmatch(r"[A-Za-z]\w*", token)):
                raise SystemExit(f"{net}: unparsed wire '{piece.strip()}'")
            index += 1
        segments += [(points[i], points[i + 1]) for i in range(len(points) - 1)]
    return segments


wires = {}
for net, (length, _) in changed.items():
    if net not in statements:
        raise SystemExit(f"changed net {net} is not in {arguments.eco}")
    wires[net] = [[(x / units, y / units) for x, y in pair] for pair in wire_segments(net, " ".join(statements[net]))]
    if length > 0 and not wires[net]:
        raise SystemExit(f"changed net {net} has {length} um listed and no wire")

# shapes
outline_box = db.DBox(*die)
pixel = outline_box.width() / arguments.width
layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("eco")
spare_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
block_layer = layout.layer(3, 0)
outline_layer = layout.layer(4, 0)
wire_layer = layout.layer(5, 0)
used_layer = layout.layer(6, 0)
top.shapes(outline_layer).insert(outline_box)
for name, cell in cells.items():
    if cell[0] in blocks:
        top.shapes(block_layer).insert(cell_box(cell))
    elif name.startswith("spare_"):
        top.shapes(spare_layer).insert(cell_box(cell))
    elif cell_box(cell).area() > 50:
        top.shapes(macro_layer).insert(cell_box(cell))
for spare in used:
    top.shapes(used_layer).insert(cell_box(cells[spare["instance"]]).enlarged(2.5 * pixel, 2.5 * pixel))
for segments in wires.values():
    for first, second in segments:
        path = db.DPath([db.DPoint(*first), db.DPoint(*second)], 1.6 * pixel)
        path.extension_begin = path.extension_end = 0.8 * pixel
        top.shapes(wire_layer).insert(path)

if arguments.list:
    with open(arguments.list, "w") as listing:
        for spare in used:
            box = cell_box(cells[spare["instance"]])
            listing.write(f"spare {spare['instance']} {cells[spare['instance']][0]} {box.left:.3f} {box.bottom:.3f} {spare['role']}\n")
        for net, segments in wires.items():
            drawn = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in segments)
            listing.write(f"net {net} {len(segments)} segments {drawn:.1f} um drawn {changed[net][0]:.1f} um listed\n")

# image
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier()
styles = {
    1: (0xe8b890, 0xe8b890, 0, 0),
    2: (0xdde2ec, 0xb0b8cc, 0, 1),
    3: (0x909090, 0x909090, 1, 1),
    4: (0x404040, 0x404040, 1, 1),
    5: (0x0050e0, 0x0050e0, 0, 0),
    6: (0xd00000, 0xd00000, 0, 1),
}
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    fill, frame, dither, width = styles[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.set_layer_properties(entry, properties)
    entry.next()
view.zoom_box(outline_box.enlarged(outline_box.width() * 0.01, outline_box.height() * 0.01))
height = int(round(arguments.width * outline_box.height() / outline_box.width()))
view.save_image(arguments.image, arguments.width, height)
print(f"{len(used)} used spares and {sum(len(segments) for segments in wires.values())} wire segments of {len(wires)} changed nets drawn")
