#!/usr/bin/env python3
"""Writes a copy of a metal change's netlist in which the reset no longer reaches a used spare clock gate's enable."""
import argparse
import csv
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"^(BUF|HB\d)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--used", required=True, help="the metal change's table of used spares")
    parser.add_argument("--enable-cell", default="u_spare_enable.u_cell")
    parser.add_argument("--out-netlist", required=True)
    args = parser.parse_args()

    with open(args.used, newline="") as handle:
        rows = list(csv.DictReader(handle))
    gates = sorted((row["instance"], row["group"]) for row in rows if row["kind"] == "icg")
    if not gates:
        sys.exit(f"{args.used} lists no used clock gate")
    gate, group = gates[0]
    used = {row["instance"] for row in rows}

    text = open(args.netlist).read()
    cells, drivers, buffer_loads = {}, {}, {}
    for found in STATEMENT.finditer(text):
        cell, name, body = found.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins, found.span())
        if "Y" in pins:
            drivers[pins["Y"]] = name
        if BUFFER.match(cell) and "A" in pins and "Y" in pins:
            buffer_loads.setdefault(pins["A"], []).append(pins["Y"])
    if gate not in cells or args.enable_cell not in cells:
        sys.exit(f"no {gate} or {args.enable_cell} in {args.netlist}")

    # the reset: the enable cell's output and its buffered copies
    resets, queue = set(), [cells[args.enable_cell][1]["Y"]]
    while queue:
        net = queue.pop()
        if net not in resets:
            resets.add(net)
            queue += buffer_loads.get(net, [])

    # the used spare pin, in front of the gate's enable, that takes the reset
    target, queue, seen = None, [cells[gate][1]["ENA"]], set()
    while queue and target is None:
        net = queue.pop(0)
        name = drivers.get(net)
        if name is None or name not in used or name in seen:
            continue
        seen.add(name)
        for pin, source in sorted(cells[name][1].items()):
            if pin == "Y":
                continue
            if source in resets:
                target = (name, pin, source)
                break
            queue.append(source)
    if target is None:
        sys.exit(f"no used spare in front of {gate}/ENA takes the reset")

    # that pin moves to the group's tie, so it stays driven
    name, pin, source = target
    start, end = cells[name][2]
    statement = text[start:end]
    changed = re.sub(r"\." + pin + r"\(\s*" + re.escape(source) + r"\s*\)", f".{pin}({group}_low)", statement, count=1)
    with open(args.out_netlist, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"{name}/{pin} moved from the reset {source} to {group}_low, in front of {gate}/ENA")


if __name__ == "__main__":
    main()
