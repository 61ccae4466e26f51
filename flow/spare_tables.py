#!/usr/bin/env python3
"""Writes the hand-off tables of a level's spare cells and, at the top, of its revision cells.

The tables are generated from the level's netlist and DEF by this script and
are not edited by hand. It fails without writing when a spare group, a
revision cell or a placement is missing.
"""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist  # noqa: E402
import spares  # noqa: E402


def spare_rows(settings, graph, layout):
    groups, unknown, clocks = spares.find_groups(settings, graph, layout)
    if not groups:
        raise spares.CheckError("no spare group in the netlist or the DEF")
    problems = spares.check_cells(groups, unknown, graph, layout)
    if problems:
        raise spares.CheckError(f"{len(problems)} faults in the spare groups, such as {problems[0]}")
    rows = []
    for group in sorted(groups, key=lambda g: (clocks[g] != "clk", spares.group_number(g))):
        for member in spares.MEMBERS:
            name = groups[group][member]
            kind, master = spares.MEMBERS[member]
            _, _, x, y, _ = layout.components[name]
            clock = clocks[group] if kind in ("flop", "gate") else ""
            rows.append([name, kind, master, settings["domain"], clock, f"{x:.3f}", f"{y:.3f}", group])
    return rows


def revision_rows(graph, layout):
    rows = []
    for bit in range(spares.REVISION_BITS):
        cells = [(f"u_regs.g_revision[{bit}].u_high", "H"), (f"u_regs.g_revision[{bit}].u_low", "L")]
        nets = []
        for name, pin in cells:
            instance = graph.instances.get(name)
            component = layout.components.get(name)
            if instance is None or component is None or component[1] == "UNPLACED":
                raise spares.CheckError(f"revision cell {name} missing from the netlist or the DEF")
            net = graph.net(instance, pin)
            loaded = net is not None and bool(graph.loads.get(net))
            nets.append((name, instance.cell, component, net, loaded))
        if sum(loaded for *_, loaded in nets) != 1:
            raise spares.CheckError(f"revision bit {bit} is driven by {sum(loaded for *_, loaded in nets)} cells of its pair")
        for name, cell, component, net, loaded in nets:
            rows.append([bit, name, cell, f"{component[2]:.3f}", f"{component[3]:.3f}", "yes" if loaded else "no",
                         net or ""])
    return rows


def read_used(path, rows):
    """Names of the spares that a metal-only fix connected: a CSV with a header, the instance first."""
    with open(path, newline="") as handle:
        lines = [line for line in csv.reader(handle) if line and line[0].strip()]
    if not lines:
        raise spares.CheckError(f"{path} has no header")
    used = {line[0].strip() for line in lines[1:]}
    unknown = sorted(used - {row[0] for row in rows})
    if unknown:
        raise spares.CheckError(f"{path} names {len(unknown)} cells that are no spare of this level, such as {unknown[0]}")
    return used


def write(path, header, rows):
    with open(path + ".new", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(spares.LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition-lef", help="abstract of rmx_lane_b, needed at the top")
    parser.add_argument("--used", help="spares that a metal-only fix used, marked in a column of their own")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.def_file] + ([args.partition_lef] if args.partition_lef else []):
        if not os.path.isfile(path):
            raise spares.CheckError(f"missing input {path}")
    lefs = spares.kit_lefs()
    if args.level == "oeta_rmx":
        if not args.partition_lef:
            raise spares.CheckError("the top needs --partition-lef for the pins of rmx_lane_b")
        lefs.append(args.partition_lef)
    sizes, classes, _ = spares.read_lef(lefs)
    modules = netlist.read(args.netlist)
    if args.level not in modules:
        raise spares.CheckError(f"{args.netlist} holds no module {args.level}")
    graph = spares.Graph(modules[args.level], netlist.pin_directions(lefs), classes)
    layout = spares.Layout(args.def_file)
    if layout.design != args.level:
        raise spares.CheckError(f"{args.def_file} is a layout of {layout.design}, not {args.level}")

    settings = spares.LEVELS[args.level]
    rows = spare_rows(settings, graph, layout)
    header = ["instance", "kind", "master", "domain", "clock", "x (um)", "y (um)", "group"]
    if args.used:
        used = read_used(args.used, rows)
        header.append("used")
        rows = [row + ["yes" if row[0] in used else "no"] for row in rows]
    revisions = revision_rows(graph, layout) if args.level == "oeta_rmx" else None
    os.makedirs(args.out_dir, exist_ok=True)
    write(os.path.join(args.out_dir, f"{args.level}_spares.csv"), header, rows)
    print(f"wrote {len(rows)} spare cells to {args.out_dir}/{args.level}_spares.csv"
          + (f", {len(used)} of them used" if args.used else ""))
    if revisions is not None:
        write(os.path.join(args.out_dir, "oeta_rmx_revision.csv"),
              ["bit", "instance", "cell", "x (um)", "y (um)", "drives the bit", "net"], revisions)
        print(f"wrote {len(revisions)} revision cells to {args.out_dir}/oeta_rmx_revision.csv")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (spares.CheckError, netlist.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"spare tables: {error}", file=sys.stderr)
        sys.exit(1)
