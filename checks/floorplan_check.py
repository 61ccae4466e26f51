#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

UPRIGHT_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
HALO = 2.0
TOLERANCE = 0.1
STRIP = 10.0
BUMP_PITCH = 40.0
MAX_SIGNAL_LAYER = 7

# port patterns by edge, in the order they are tried
PIN_SIDES = {
    "oeta_rmx": [
        (r"rxa_", "W-south"), (r"rxb_", "W-north"), (r"time_count", "W-seam"),
        (r"tx_", "E"), (r".*", "S"),
    ],
    "rmx_lane_b": [
        (r"rx_", "W"), (r"(offer_|grant$|beat_data|pcr_valid|offset_)", "E"), (r".*", "S"),
    ],
}


class CheckError(Exception):
    pass


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1) if kind else "CORE"
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x0, y0 = float(x) / units, float(y) / units
        rows.append((x0, y0, x0 + int(count_x) * float(step_x) / units, y0 + 0.27))
    if not rows:
        raise CheckError(f"{path}: no rows")
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    for name, master, status, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)(?:.*?)\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
            section.group(1), re.M):
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    if len(components) != count:
        raise CheckError(f"{path}: {count} components declared, {len(components)} placed or read")
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no PINS section")
    for block in re.split(r"\n\s*-\s+", section.group(1))[1:]:
        name = block.split()[0].replace("\\", "")
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        if not layer or not place:
            raise CheckError(f"{path}: pin {name} has no layer or place")
        pins.append((name, layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units))
    special_layers = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for block in re.split(r"\n\s*-\s+", section.group(1))[1:]:
            net = block.split()[0]
            special_layers[net] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", block))
    return die, rows, components, pins, special_layers


def box_of(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as a partition's")
    parser.add_argument("--partition-def", help="the partition's placed DEF, for the top's utilization")
    parser.add_argument("--place-script", default="flow/place.tcl")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, f"{sram}.lef") for sram in
             ("fakeram7_64x21", "fakeram7_128x64", "fakeram_256x64", "fakeram_256x128")]
    lefs += args.lef
    for path in lefs + [args.def_file, args.place_script]:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    sizes, classes = read_lef_sizes(lefs)
    die, rows, components, pins, special_layers = read_def(args.def_file)
    unknown = sorted({c[1] for c in components if c[1] not in sizes})
    if unknown:
        raise CheckError(f"masters without a LEF: {', '.join(unknown)}")

    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [c for c in components if classes[c[1]] == "BLOCK"]
    cells = [c for c in components if classes[c[1]] != "BLOCK"]
    results = []

    def record(name, passed, figure):
        results.append((name, passed, figure))

    # fill cells are no content, so a routed layout counts as its cells
    def content(component_list):
        return sum(sizes[c[1]][0] * sizes[c[1]][1] for c in component_list if classes[c[1]] != "CORE SPACER")

    # utilization and outline
    width, height = core[2] - core[0], core[3] - core[1]
    if args.level == "oeta_rmx":
        if not args.partition_def:
            raise CheckError("the top needs --partition-def for its utilization")
        _, _, partition_components, _, _ = read_def(args.partition_def)
        inside = content(partition_components)
        outside = content([c for c in components if c[1] != "rmx_lane_b"])
        utilization = 100 * (inside + outside) / core_area
        record("utilization", 50.0 <= utilization <= 58.0, f"{utilization:.1f}% of the core, flat, target 54%")
        record("aspect", 1.8 <= width / height <= 2.2, f"core {width:.1f} x {height:.1f} um, {width / height:.2f} wide")
    else:
        utilization = 100 * content(components) / core_area
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        on_pitch = abs(die_width / BUMP_PITCH - round(die_width / BUMP_PITCH)) * BUMP_PITCH < 0.05
        record("outline", on_pitch and die_height >= 84.0 + 2 * HALO,
               f"{die_width:.3f} x {die_height:.3f} um, width on the {BUMP_PITCH:.0f} um bump pitch: {on_pitch}")
        record("utilization", utilization <= 80.0, f"{utilization:.1f}% of the core")

    # macro orientation and halos
    bad_orientation = [f"{c[0]} {c[4]}" for c in macros if c[4] not in UPRIGHT_ORIENTATIONS]
    buffers = [c for c in macros if c[1] == "fakeram_256x128"]
    bad_buffers = [f"{c[0]} {UPRIGHT_ORIENTATIONS.get(c[4], c[4])}" for c in buffers if c[4] not in ("FS", "S")]
    record("macro orientation", not bad_orientation and not bad_buffers and len(buffers) == 4,
           f"{len(macros)} macros; off the upright set: {bad_orientation or 'none'}; "
           f"buffers not MX or R180: {bad_buffers or 'none'}")
    srams = [c for c in macros if c[1].startswith("fakeram")]
    close = []
    for sram in srams:
        box = box_of(sram, sizes)
        gaps = (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        if min(gaps) < HALO - TOLERANCE:
            close.append(f"{sram[0]} {min(gaps):.2f} um from the core edge")
        for other in macros:
            if other is not sram and overlap(grow(box, 2 * HALO - TOLERANCE), box_of(other, sizes)):
                close.append(f"{sram[0]} within two halos of {other[0]}")
    record("macro halos", not close, "; ".join(close[:5]) or f"{len(srams)} srams, each {HALO} um clear of edges and halos")
    keep_outs = [grow(box_of(m, sizes), HALO - TOLERANCE) for m in macros]
    intruders = [c[0] for c in cells if any(overlap(box_of(c, sizes), k) for k in keep_outs)]
    record("keep-outs", not intruders, f"{len(intruders)} cells in macro halos" + (f", such as {intruders[0]}" if intruders else ""))

    # always-on strip
    if args.level == "oeta_rmx":
        partition = [c for c in macros if c[1] == "rmx_lane_b"]
        if len(partition) != 1:
            raise CheckError("the top holds no single rmx_lane_b")
        box = box_of(partition[0], sizes)
        strip = box[0] - core[0]
        strip_rows = [r for r in rows if r[2] <= box[0] and r[1] >= box[1]]
        taps = [c for c in cells if c[1].startswith("TAPCELL") and c[2] < box[0] and c[3] >= box[1]]
        record("always-on strip", strip >= STRIP + HALO - TOLERANCE and strip_rows and len(taps) >= len(strip_rows),
               f"{strip:.2f} um west of the partition, {len(strip_rows)} rows, {len(taps)} taps")
        record("partition at north edge", abs(box[3] - core[3]) < TOLERANCE, f"top at {box[3]:.2f}, core top {core[3]:.2f}")
        seam = box[1]

    # pin sides
    wrong = []
    for name, layer, x, y in pins:
        side = next(s for pattern, s in PIN_SIDES[args.level] if re.match(pattern, name))
        west, east = abs(x - die[0]) < 1.0, abs(x - die[2]) < 1.0
        south = abs(y - die[1]) < 1.0
        if side == "W-south":
            good = west and y < seam
        elif side == "W-north":
            good = west and y > seam
        elif side == "W-seam":
            good = west and abs(y - seam) <= 10.0
        else:
            good = {"W": west, "E": east, "S": south}[side]
        if not good:
            wrong.append(f"{name} at ({x:.1f}, {y:.1f})")
    record("pin sides", not wrong, f"{len(pins)} pins; off their edge: {len(wrong)}" + (f", such as {wrong[0]}" if wrong else ""))

    # routing layers
    high_pins = [p[0] for p in pins if int(p[1].lstrip("M")) > MAX_SIGNAL_LAYER]
    settings = open(args.place_script).read()
    layers = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", settings)
    grid_top = max((int(l.lstrip("M")) for net in special_layers.values() for l in net), default=0)
    grid_limit = 9 if args.level == "oeta_rmx" else MAX_SIGNAL_LAYER
    flow_layers = f"signals M{layers.group(1)}-M{layers.group(2)} in the flow" if layers else "no set_routing_layers in the flow"
    record("routing layers", layers is not None and int(layers.group(2)) <= MAX_SIGNAL_LAYER and not high_pins
           and grid_top == grid_limit,
           f"{flow_layers}; {len(high_pins)} pins above M{MAX_SIGNAL_LAYER}; grid up to M{grid_top}, target M{grid_limit}")

    # scan
    scan = [c for c in cells if c[1].startswith("SDFH")]
    plain = [c for c in cells if re.match(r"DFFH|DFFL", c[1])]
    record("scan flops", len(scan) > 0 and not plain, f"{len(scan)} scan flops, {len(plain)} plain flops")

    for name, passed, figure in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
    failed = [r for r in results if not r[1]]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, AttributeError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL  the check could not run: {error}")
        print("0 passed, 1 failed")
        sys.exit(2)
