#!/usr/bin/env python3
"""Writes a copy of a level's GDS with one standard-cell instance moved east by one site."""
import argparse
import re
import sys

import klayout.db as db

# one asap7sc7p5t site
SITE = 0.054
LOGIC = re.compile(r"^(?!FILLER|TAPCELL|DECAP)\w+_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", help="name of the instance; the first logic cell by name if left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds}: no cell {args.top}")

    # instance names are GDS property 1, as the DEF reader writes them
    candidates = {}
    for instance in top.each_inst():
        name = instance.property(1)
        if name is not None and LOGIC.match(instance.cell.name):
            candidates[str(name)] = instance
    name = args.instance or min(candidates, default=None)
    if name not in candidates:
        sys.exit(f"{args.gds}: no standard-cell instance {name} in {args.top}")
    instance = candidates[name]

    before = instance.dcplx_trans
    instance.transform(db.DTrans(SITE, 0.0))
    print(f"moved {name} ({instance.cell.name}) from {before} to {instance.dcplx_trans}")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
