#!/usr/bin/env python3
"""Bump map of oeta_rmx and the supply feed points that sign-off takes from it."""

import argparse
import re
import sys

BUMP_PITCH = 40.0
PAD = 16.0
FEED_LAYER = "M9"
PARTITION = "u_lane_b"


class MapError(Exception):
    pass


def read_def(path):
    units = None
    die = None
    partition = None
    straps = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[:2] == ["-", PARTITION]:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise MapError(f"no placement for {PARTITION}: {line.strip()}")
                partition = (float(match.group(1)), float(match.group(2)), match.group(3))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                for layer, width, x1, y1, x2, y2 in re.findall(
                        r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line):
                    if layer != FEED_LAYER:
                        continue
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    straps.setdefault(net, []).append(
                        (int(width), int(x1), int(y1), int(x2), int(y2)))
    if units is None or die is None:
        raise MapError(f"{path} has no UNITS or DIEAREA")
    if partition is None:
        raise MapError(f"{path} places no {PARTITION}")
    return units, die, partition, straps


def lef_size(path, macro):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise MapError(f"{path} has no size for {macro}")


def bump_map(die, partition_box):
    """Every bump with the net that the package gives it."""
    die_x0, die_y0, die_x1, die_y1 = die
    px0, py0, px1, py1 = partition_box
    first_column = px0 + BUMP_PITCH / 2
    first_row = py0 - BUMP_PITCH / 2
    columns = range(int((die_x0 - first_column) // BUMP_PITCH), int((die_x1 - first_column) // BUMP_PITCH) + 1)
    rows = range(int((die_y0 - first_row) // BUMP_PITCH), int((die_y1 - first_row) // BUMP_PITCH) + 1)
    bumps = []
    for row in rows:
        y = first_row + row * BUMP_PITCH
        for column in columns:
            x = first_column + column * BUMP_PITCH
            if not (die_x0 + PAD / 2 <= x <= die_x1 - PAD / 2 and die_y0 + PAD / 2 <= y <= die_y1 - PAD / 2):
                continue
            if (row + column) % 2:
                net = "VSS"
            elif y < py0:
                net = "VDD"
            elif px0 < x < px1:
                net = "VDD_B"
            else:
                # the package gives every supply bump over the northern part
                # to the switched rail, and this block has none of it here
                net = None
            bumps.append((x, y, net))
    return bumps


def feed_points(bumps, straps, units):
    """Points on the feed layer's straps of each bump's net under its pad."""
    sources = {}
    for x, y, net in bumps:
        if net is None:
            continue
        points = []
        for width, x1, y1, x2, y2 in straps.get(net, []):
            if x1 != x2:
                raise MapError(f"a {FEED_LAYER} strap of {net} is not vertical")
            centre = x1 / units
            low, high = min(y1, y2) / units, max(y1, y2) / units
            if abs(centre - x) + width / units / 2 <= PAD / 2 and low <= y <= high:
                points.append((round(centre, 3), round(y, 3)))
        if not points:
            raise MapError(f"no {FEED_LAYER} strap of {net} under the bump at ({x:.3f}, {y:.3f})")
        sources.setdefault(net, []).extend(points)
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the top's placed or routed DEF")
    parser.add_argument("--partition-lef", required=True, help="the partition's abstract, for its size")
    parser.add_argument("--out", required=True, help="sign-off settings to write")
    args = parser.parse_args()

    try:
        units, die, partition, straps = read_def(args.def_file)
        if partition[2] != "N":
            raise MapError(f"{PARTITION} is placed {partition[2]}, and the map takes it upright")
        width, height = lef_size(args.partition_lef, "rmx_lane_b")
        die = [value / units for value in die]
        px0, py0 = partition[0] / units, partition[1] / units
        bumps = bump_map(die, (px0, py0, px0 + width, py0 + height))
        sources = feed_points(bumps, straps, units)
        for net in ("VDD", "VDD_B", "VSS"):
            if net not in sources:
                raise MapError(f"no bump feeds {net}")
    except (MapError, OSError, ValueError) as error:
        print(f"FAIL bump map: {error}", file=sys.stderr)
        return 1

    lines = [
        "# generated by flow/bumps.py from the top's layout; not edited by hand",
        f"# bumps on a {BUMP_PITCH:.0f} um grid, pads {PAD:.0f} um across, fed on {FEED_LAYER}",
        "#",
        "#        x        y  net",
    ]
    for x, y, net in bumps:
        lines.append(f"# {x:8.3f} {y:8.3f}  {net or 'none (switched rail, no VDD_B metal below)'}")
    lines += ["", "[power.sources]"]
    for net in ("VDD", "VDD_B", "VSS"):
        points = ", ".join(f'["{FEED_LAYER}", {x}, {y}]' for x, y in sources[net])
        lines.append(f"{net} = [{points}]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{net} {sum(1 for b in bumps if b[2] == net)}" for net in ("VDD", "VDD_B", "VSS"))
    unused = sum(1 for b in bumps if b[2] is None)
    print(f"PASS bump map: {len(bumps)} bumps ({counts}, {unused} without a net here), "
          f"{sum(len(p) for p in sources.values())} feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
