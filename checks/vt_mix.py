#!/usr/bin/env python3
"""Shares of LVT, RVT and SLVT standard cells in netlists or DEFs, against the SLVT limit."""
import argparse
import os
import re
import sys

import netlist

SLVT_LIMIT = 32.0
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")

# physical cells hold no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)


class CheckError(Exception):
    pass


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise CheckError(f"{path}: no COMPONENTS section")
        found = DEF_COMPONENT.findall(section.group(2))
        if len(found) != int(section.group(1)):
            raise CheckError(f"{path}: {section.group(1)} components declared, {len(found)} read")
        return found
    return [instance.cell for module in netlist.read(path).values() for instance in module.instances]


def shares(names):
    counts = {"L": 0, "R": 0, "SL": 0}
    for name in names:
        found = CELL.match(name)
        if found and not PHYSICAL.match(name):
            counts[found.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v) or DEFs (.def), one for each level; the total is flat")
    args = parser.parse_args()

    total = {"L": 0, "R": 0, "SL": 0}
    rows = []
    for path in args.files:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
        counts = shares(masters(path))
        if sum(counts.values()) == 0:
            raise CheckError(f"{path}: no standard cells")
        rows.append((path, counts))
        for kind in total:
            total[kind] += counts[kind]
    if len(rows) > 1:
        rows.append(("all levels", total))

    failed = 0
    for name, counts in rows:
        cells = sum(counts.values())
        slvt = 100.0 * counts["SL"] / cells
        passed = slvt <= SLVT_LIMIT
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  vt mix of {name}: {cells} cells, LVT {100.0 * counts['L'] / cells:.1f}%, "
              f"RVT {100.0 * counts['R'] / cells:.1f}%, SLVT {slvt:.1f}% (limit {SLVT_LIMIT:.0f}%)")
    print(f"{len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, netlist.NetlistError, OSError, ValueError) as error:
        print(f"FAIL  the check could not run: {error}")
        print("0 passed, 1 failed")
        sys.exit(2)
