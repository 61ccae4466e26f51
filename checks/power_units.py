#!/usr/bin/env python3
"""Sums sign-off's per-instance power table by design unit and by kind of cell."""
import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

import netlist
from unclamped_nets import CheckError, kit_lefs

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_W = 1e-9
LANES = {"oeta_rmx": "u_lane_a", "rmx_lane_b": "u_lane_b"}
LANE_UNITS = ("u_ingest", "u_cam", "u_clock_model", "u_queue", "u_select", "u_mbist")
TOP_UNITS = ("u_sched", "u_out", "u_apb", "u_regs", "u_time")
PARTITION_CELL, PARTITION_ROW = "rmx_lane_b", "u_lane_b (own run)"
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_PINS = {"CLK", "clk"}
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload)")
LAYOUT_BUFFERS = [("hold buffers", re.compile(r"^hold\d+$")),
                  ("port buffers", re.compile(r"^(input|output)\d+$|_port\d*$|^scan_(in|out)_\d+_buffer$")),
                  ("placement buffers", re.compile(r"^(rebuffer|max_length|load_slew)\d+$"))]
LAYOUT = [kind for kind, _ in LAYOUT_BUFFERS]
OWN_ROWS = ["clock tree", "scan-enable tree"] + LAYOUT + ["fill and tap"]
KINDS = ["SRAM macro", "clock gate", "register", "clock tree", "placement buffers", "hold buffers",
         "port buffers", "scan-enable tree", "other logic", "fill and tap", "partition"]


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CheckError(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                    raise ValueError(f"{len(fields)} fields")
                parts = [float(field) for field in fields[2:]]
                if not all(math.isfinite(part) for part in parts):
                    raise ValueError("a power that is not finite")
            except ValueError as error:
                raise CheckError(f"{path} line {number} does not parse ({error}): {line.strip()[:100]}")
            if abs(sum(parts[:3]) - parts[3]) > TOLERANCE_W:
                raise CheckError(f"{path} line {number}: total_w {parts[3]} is not the sum of its parts")
            if fields[0] in rows:
                raise CheckError(f"{path} line {number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], parts)
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def graph_of(path, level):
    module = netlist.read(path).get(level)
    if module is None or "scan_en" not in module.ports:
        raise CheckError(f"{path} holds no module {level} with a port scan_en")
    # the partition has no pin directions here, so its pins take no part in the votes
    nets, drivers, loads, unknown = netlist.connectivity(module, netlist.pin_directions(kit_lefs()))
    if unknown - {PARTITION_CELL}:
        raise CheckError(f"cells without pin directions: {', '.join(sorted(unknown)[:5])}")
    fanout, fanin = defaultdict(list), defaultdict(list)
    for net, sources in drivers.items():
        for source, _ in sources:
            for load, pin in loads.get(net, []):
                if source is not None and load is not None:
                    fanout[source.name].append((load.name, pin))
                    fanin[load.name].append(source.name)
    scan_loads = [load.name for load, _ in loads.get(nets.find("scan_en"), []) if load is not None]
    return {i.name: i.cell for i in module.instances}, fanout, fanin, scan_loads


def kinds_of(cells, fanout, scan_loads):
    kinds = {}
    for name, cell in cells.items():
        found = [kind for kind, hit in (("partition", cell == PARTITION_CELL), ("SRAM macro", cell.startswith("fakeram")),
                                        ("clock gate", cell.startswith("ICG")), ("register", REGISTER.match(cell)),
                                        ("clock tree", CLOCK_NAME.match(name))) if hit]
        if found:
            kinds[name] = found[0]

    # buffers whose every load is a clock pin or another clock buffer
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if name not in kinds and PASS_THROUGH.match(cell) and fanout[name] and \
                    all(pin in CLOCK_PINS or kinds.get(load) == "clock tree" for load, pin in fanout[name]):
                kinds[name] = "clock tree"
                changed = True

    # scan-enable tree, traced from the port through buffers and inverters
    front = scan_loads
    while front:
        tree = [name for name in front if name not in kinds and PASS_THROUGH.match(cells[name])]
        kinds.update((name, "scan-enable tree") for name in tree)
        front = [load for name in tree for load, _ in fanout[name]]

    for name in cells:
        if name not in kinds:
            kinds[name] = next((kind for kind, pattern in LAYOUT_BUFFERS if pattern.search(name)), "other logic")
    return kinds


def unit_of(name, lane, level):
    parts = name.split(".")
    if parts[0] == lane:
        return f"{lane}.{parts[1]}" if len(parts) > 2 and parts[1] in LANE_UNITS else f"{lane} own"
    return parts[0] if len(parts) > 1 and parts[0] in TOP_UNITS else f"{level} own"


def attribute(seeds, pending, fanout, fanin):
    """Labels each pending cell by majority over the cells it drives, else over its drivers, until fixed."""
    labels = dict(seeds)
    pending = set(pending)

    def sweep(neighbours):
        found = {}
        for name in pending:
            votes = Counter(labels[other] for other in neighbours(name) if other in labels)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        labels.update(found)
        pending.difference_update(found)
        return bool(found)

    while sweep(lambda name: (load for load, pin in fanout[name] if pin not in CLOCK_PINS)) or \
            sweep(lambda name: fanin[name]):
        pass
    return labels


def text_table(title, rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    return "\n".join([title] + ["  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w)
                                          for i, (v, w) in enumerate(zip(row, widths))) for row in rows]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instances.tsv of sign-off's power check")
    parser.add_argument("netlist", help="routed netlist of the same layout")
    parser.add_argument("level", choices=sorted(LANES))
    parser.add_argument("--partition", help="instances.tsv of rmx_lane_b's own run, when summing the top")
    parser.add_argument("--report", help="report.json of the same run, for sign-off's power figures")
    parser.add_argument("--limits", help="limits of the level, for the SRAM powers that sign-off adds")
    parser.add_argument("--out", help="folder for power_units.tsv and power_kinds.tsv")
    args = parser.parse_args()
    missing = [path for path in (args.table, args.netlist, args.partition, args.report, args.limits)
               if path and not os.path.isfile(path)]
    if missing or (args.partition and args.level != "oeta_rmx"):
        raise CheckError(f"missing input {missing[0]}" if missing else "--partition belongs to the top, oeta_rmx")

    # table against netlist, fill and tap aside
    rows = read_table(args.table)
    cells, fanout, fanin, scan_loads = graph_of(args.netlist, args.level)
    extra = [name for name, (cell, _) in rows.items() if name not in cells and not PHYSICAL.match(cell)]
    missing = [name for name in cells if name not in rows]
    wrong = [name for name, cell in cells.items() if name in rows and rows[name][0] != cell]
    for found, text in ((extra, "in the table but not in the netlist"), (missing, "in the netlist but not in the table"),
                        (wrong, "of another cell in the table than in the netlist")):
        if found:
            raise CheckError(f"{len(found)} instances {text}, such as {found[0]}")

    # unit labels through the netlist
    kinds = kinds_of(cells, fanout, scan_loads)
    kinds.update((name, "fill and tap") for name in rows if name not in cells)
    lane = LANES[args.level]
    named = {name: unit_of(name, lane, args.level) for name, kind in kinds.items()
             if ("." in name or "$" in name) and kind not in OWN_ROWS + ["partition"]}
    pending = [name for name, kind in kinds.items() if name not in named and kind in ["other logic"] + LAYOUT]
    labels = attribute(named, pending, fanout, fanin)

    # both views of each instance
    units, served = defaultdict(lambda: [0, 0.0, 0.0]), defaultdict(lambda: [0, 0.0, 0.0])
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unattributed = [0, 0.0]
    for name, (cell, parts) in rows.items():
        kind = kinds[name]
        unit = PARTITION_ROW if kind == "partition" else kind if kind in OWN_ROWS else labels.get(name, "unattributed")
        server = labels.get(name, unit) if kind in LAYOUT else unit
        if server == "unattributed" or server in LAYOUT:
            unattributed = [unattributed[0] + 1, unattributed[1] + parts[3]]
        for table, key in ((units, unit), (served, server)):
            table[key] = [table[key][0] + 1, table[key][1] + parts[3], table[key][2] + parts[3] * (kind == "SRAM macro")]
        by_kind[kind] = [by_kind[kind][0] + 1] + [total + part for total, part in zip(by_kind[kind][1:], parts)]

    # sign-off adds power.macro_mw of the limits to each macro's own Liberty power, so both are counted
    sums = [math.fsum(parts[i] for _, parts in rows.values()) for i in range(4)]
    for table in (units, served):
        if abs(math.fsum(entry[1] for entry in table.values()) - sums[3]) > TOLERANCE_W:
            raise CheckError("the units do not sum to the table's total")
    macro_mw = {}
    if args.limits:
        with open(args.limits, "rb") as limits:
            macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw")
        if not macro_mw:
            raise CheckError(f"{args.limits}: no power.macro_mw")
    figure_w = lambda cells: sum(macro_mw.get(cell, 0.0) for cell in cells if cell.startswith("fakeram")) * 1e-3
    sram_w = figure_w(cell for cell, _ in rows.values())
    if sram_w:
        units["SRAM (limits)"] = served["SRAM (limits)"] = [0, sram_w, sram_w]
    if args.partition:
        partition = read_table(args.partition).values()
        own_w = figure_w(cell for cell, _ in partition)
        sram = own_w + math.fsum(parts[3] for cell, parts in partition if cell.startswith("fakeram"))
        units[PARTITION_ROW] = served[PARTITION_ROW] = [sum(not PHYSICAL.match(cell) for cell, _ in partition),
                                                         math.fsum(parts[3] for _, parts in partition) + own_w, sram]
    total_w = math.fsum(entry[1] for entry in units.values())

    out = [f"power of {args.level}: table {args.table} ({len(rows)} rows), netlist {args.netlist}"]
    if args.report:
        with open(args.report) as report:
            figures = json.load(report).get("checks", {}).get("power", {}).get("figures")
        if not figures or "power_mw" not in figures:
            raise CheckError(f"{args.report}: no checks.power.figures")
        out.append("sign-off figures (mW): " + ", ".join(f"{key[:-3]} {value['value']:.3f}"
                                                        for key, value in figures.items() if key.endswith("_mw")))
        for key, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), sums):
            if key not in figures or abs(figures[key]["value"] * 1e-3 - value) > TOLERANCE_W:
                raise CheckError(f"the table's sum does not give {key} of {args.report}")
        if args.limits and (args.partition or args.level != "oeta_rmx"):
            if abs(figures["power_mw"]["value"] * 1e-3 - total_w) > TOLERANCE_W:
                raise CheckError(f"table, SRAM figures and partition give {total_w * 1e3:.6f} mW, "
                                 f"not power_mw {figures['power_mw']['value']:.6f}")
            out.append(f"power_mw {figures['power_mw']['value']:.3f} mW is the table's sum with the limits' SRAM "
                       "figures" + (" and the partition's own run" if args.partition else ""))
        else:
            out.append("power_mw is not compared: that needs --limits, and --partition at the top")
    out.append(f"table sum {sums[3] * 1e3:.4f} mW, total {total_w * 1e3:.4f} mW, unattributed {unattributed[0]} cells "
               f"of {len(cells)} with {unattributed[1] * 1e3:.6f} mW ({100 * unattributed[1] / sums[3]:.4f}% of the table)")

    order = [f"{lane}.{unit}" for unit in LANE_UNITS] + [f"{lane} own"] + list(TOP_UNITS) + \
        [f"{args.level} own", "unattributed"] + OWN_ROWS + [PARTITION_ROW, "SRAM (limits)"]
    keys = [key for key in order if key in units or key in served]
    keys += sorted((set(units) | set(served)) - set(keys))
    unit_rows = [["unit", "cells", "mW", "SRAM mW", "served cells", "served mW"]]
    unit_rows += [[key, units[key][0], f"{units[key][1] * 1e3:.4f}", f"{units[key][2] * 1e3:.4f}",
                   served[key][0], f"{served[key][1] * 1e3:.4f}"] for key in keys]
    unit_rows.append(["total", sum(entry[0] for entry in units.values()), f"{total_w * 1e3:.4f}",
                      f"{math.fsum(entry[2] for entry in units.values()) * 1e3:.4f}", "", ""])
    kind_rows = [["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]]
    kind_rows += [[kind, by_kind[kind][0]] + [f"{w * 1e3:.4f}" for w in by_kind[kind][1:]]
                  for kind in KINDS if kind in by_kind] + [["total", len(rows)] + [f"{w * 1e3:.4f}" for w in sums]]
    print("\n".join(out) + "\n")
    print(text_table("by unit (served: layout buffers counted with the unit that they serve)", unit_rows))
    print(text_table("by kind (this table alone)", kind_rows), end="")
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        for name, table in (("power_units.tsv", unit_rows), ("power_kinds.tsv", kind_rows)):
            with open(os.path.join(args.out, name), "w") as tsv:
                tsv.write("".join("\t".join(map(str, row)) + "\n" for row in table))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, netlist.NetlistError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  power by unit: {error}", file=sys.stderr)
        sys.exit(2)
