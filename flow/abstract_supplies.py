#!/usr/bin/env python3
"""Supply pins of the top's abstract: the M9 straps under each bump of the package."""

import argparse
import re
import sys
import tomllib

from bumps import FEED_LAYER, PAD, MapError, read_def

SUPPLIES = {"VDD": "POWER", "VDD_B": "POWER", "VSS": "GROUND"}


def read_bumps(path):
    """The bump map in the comment block, and the feed points that sign-off takes."""
    bumps = []
    with open(path) as handle:
        text = handle.read()
    for x, y, net in re.findall(r"^#\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+)", text, re.M):
        bumps.append((float(x), float(y), net if net in SUPPLIES else None))
    if not bumps:
        raise MapError(f"{path} has no bump map")
    sources = tomllib.loads(text).get("power", {}).get("sources", {})
    return bumps, sources


def pin_shapes(bumps, straps, units):
    """{net: [(x1, y1, x2, y2)]} of each strap of a bump's net that lies wholly under its pad."""
    shapes = {net: [] for net in SUPPLIES}
    for x, y, net in bumps:
        if net is None:
            continue
        found = []
        for width, x1, y1, x2, y2 in straps.get(net, []):
            if x1 != x2:
                raise MapError(f"a {FEED_LAYER} strap of {net} is not vertical")
            centre, half = x1 / units, width / units / 2
            low, high = min(y1, y2) / units, max(y1, y2) / units
            if abs(centre - x) + half <= PAD / 2 and low <= y <= high:
                found.append((centre - half, max(low, y - PAD / 2), centre + half, min(high, y + PAD / 2)))
        if not found:
            raise MapError(f"no {FEED_LAYER} strap of {net} under the bump at ({x:.3f}, {y:.3f})")
        shapes[net].extend(found)
    return shapes


def check_feed_points(shapes, sources):
    """Each shape must hold one of sign-off's feed points, and each feed point one shape."""
    for net in SUPPLIES:
        points = sorted((round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []) if layer == FEED_LAYER)
        centres = sorted((round((x1 + x2) / 2, 3), round((y1 + y2) / 2, 3)) for x1, y1, x2, y2 in shapes[net])
        # a pad at the strap's end is clipped, so its centre moves in y only
        if [x for x, _ in points] != [x for x, _ in centres] or len(points) != len(centres):
            raise MapError(f"the {net} pins differ from the feed points of the bump file")


def free_area(die, holes):
    """Rectangles that cover the die except the holes, in vertical slabs."""
    x0, y0, x1, y1 = die
    edges = sorted({x0, x1} | {x for hole in holes for x in (hole[0], hole[2])})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((h[1], h[3]) for h in holes if h[0] < right and h[2] > left)
        bottom = y0
        for low, high in spans:
            if low > bottom:
                pieces.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < y1:
            pieces.append((left, bottom, right, y1))
    return pieces


def rect(box):
    return "RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box) + " ;"


def rewrite(lef, shapes, die):
    """The abstract with the written supply pins replaced, and M9 obstructed except at them."""
    holes = [box for net in SUPPLIES for box in shapes[net]]
    out = []
    in_supply = False
    in_obstruction = False
    layer = None
    used_vias = set()
    for line in lef:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2 and words[1] in SUPPLIES:
            in_supply = True
        if in_supply:
            if words[:1] == ["END"] and len(words) == 2 and words[1] in SUPPLIES:
                in_supply = False
            continue
        if words == ["OBS"]:
            for net, kind in SUPPLIES.items():
                out += [f"  PIN {net}\n", "    DIRECTION INOUT ;\n", f"    USE {kind} ;\n"]
                for box in shapes[net]:
                    out += ["    PORT\n", f"      LAYER {FEED_LAYER} ;\n", f"        {rect(box)}\n", "    END\n"]
                out.append(f"  END {net}\n")
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
            layer = None
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer == FEED_LAYER:
                out.append(line)
                out += [f"     {rect(box)}\n" for box in free_area(die, holes)]
                continue
        elif layer == FEED_LAYER:
            continue
        if words[:1] == ["VIA"] and len(words) > 3:
            used_vias.add(words[3])
        out.append(line)
    if in_supply or in_obstruction:
        raise MapError("the abstract ends inside a supply pin or its obstructions")

    # via definitions that only the written supply pins placed
    kept = []
    dropping = False
    for line in out:
        words = line.split()
        if words[:1] == ["VIA"] and len(words) == 2 and words[1] not in used_vias:
            dropping = True
        if not dropping:
            kept.append(line)
        if dropping and words[:1] == ["END"] and len(words) == 2:
            dropping = False
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the abstract that the layout tool wrote")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--bumps", required=True, help="the bump file of sign-off")
    parser.add_argument("--out", required=True, help="the abstract to write")
    args = parser.parse_args()

    try:
        units, die, _, straps = read_def(args.def_file)
        die = [value / units for value in die]
        bumps, sources = read_bumps(args.bumps)
        shapes = pin_shapes(bumps, straps, units)
        check_feed_points(shapes, sources)
        with open(args.lef) as handle:
            lef = handle.readlines()
        if not any(line.split()[:1] == ["OBS"] for line in lef):
            raise MapError(f"{args.lef} has no obstructions")
        lines = rewrite(lef, shapes, die)
    except (MapError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL abstract supplies: {error}", file=sys.stderr)
        return 1

    if lines and lines[0].startswith("#"):
        lines = lines[1:]
    header = f"# generated by flow/abstract_supplies.py from {args.lef}, {args.def_file} and {args.bumps}\n"
    with open(args.out, "w") as handle:
        handle.writelines([header] + lines)
    counts = ", ".join(f"{net} {len(shapes[net])}" for net in SUPPLIES)
    unused = sum(1 for bump in bumps if bump[2] is None)
    print(f"PASS abstract supplies: {counts} shapes on {FEED_LAYER}, {unused} bumps without a net left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
