#!/usr/bin/env python3
"""Counts the nets leaving the partition u_lane_b that reach anything but a clamp."""
import argparse
import glob
import os
import re
import sys

import netlist

TOP = "oeta_rmx"
PARTITION = "u_lane_b"
PARTITION_CELL = "rmx_lane_b"
CLAMP_CELL = "AND2x2_ASAP7_75t_R"
CLAMP_NAME = re.compile(r"^u_clamp_\w+\.g_bit\[\d+\]\.u_clamp_and$")
ISOLATE_PORT = "b_isolate"
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
INVERTING = re.compile(r"^(INV|CKINVDC)")
SRAMS = ("fakeram7_64x21", "fakeram7_128x64", "fakeram_256x64", "fakeram_256x128")


class CheckError(Exception):
    pass


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if len(lefs) < 3:
        raise CheckError(f"kit cell LEFs missing under {platform}")
    srams = [os.path.join(platform, f"{name}.lef") for name in SRAMS]
    missing = [path for path in srams if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing SRAM LEF {missing[0]}")
    return lefs + srams


def trace_enable(start, drivers, nets):
    """Walks back from a clamp's enable through buffers and inverters; returns the source and the inversions."""
    net, inversions, path = start, 0, []
    for _ in range(64):
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return f"{len(sources)} drivers on {net}", inversions, path
        instance, pin = sources[0]
        if instance is None:
            return pin, inversions, path
        if not PASS_THROUGH.match(instance.cell):
            return f"{instance.cell} {instance.name}", inversions, path
        path.append(instance.name)
        inversions += bool(INVERTING.match(instance.cell))
        net = nets.find(instance.pins["A"][0])
    return "a chain of more than 64 buffers", inversions, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist of the top")
    parser.add_argument("--partition-lef", required=True, help="abstract of rmx_lane_b, for its pin directions")
    parser.add_argument("--def", dest="def_file", help="placed DEF of the top, to see that each clamp lies outside the partition")
    args = parser.parse_args()

    for path in [args.netlist, args.partition_lef] + ([args.def_file] if args.def_file else []):
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    modules = netlist.read(args.netlist)
    if TOP not in modules:
        raise CheckError(f"{args.netlist} holds no module {TOP}")
    top = modules[TOP]
    directions = netlist.pin_directions(kit_lefs() + [args.partition_lef])
    if PARTITION_CELL not in directions:
        raise CheckError(f"{args.partition_lef} has no macro {PARTITION_CELL}")
    nets, drivers, loads, unknown = netlist.connectivity(top, directions)
    if unknown:
        raise CheckError(f"cells without pin directions: {', '.join(sorted(unknown)[:5])}")

    partitions = [i for i in top.instances if i.name == PARTITION]
    if len(partitions) != 1 or partitions[0].cell != PARTITION_CELL:
        raise CheckError(f"the netlist holds no single instance {PARTITION} of {PARTITION_CELL}")
    partition = partitions[0]
    outputs = [p for p, d in directions[PARTITION_CELL].items() if d == "output"]
    if not outputs:
        raise CheckError(f"{PARTITION_CELL} has no output pins in its abstract")

    # nets leaving the partition
    leaving = {}
    for pin, bits in partition.pins.items():
        width = len(bits)
        for offset, bit in enumerate(bits):
            pin_bit = pin if width == 1 and pin in directions[PARTITION_CELL] else f"{pin}[{width - 1 - offset}]"
            if directions[PARTITION_CELL].get(pin_bit) == "output" and not bit.startswith("1'b"):
                leaving[nets.find(bit)] = pin_bit
    unconnected = [p for p in outputs if p not in set(leaving.values())]

    # every load of such a net must be a clamp input
    clamps = [i for i in top.instances if CLAMP_NAME.match(i.name)]
    resized = [f"{i.name} is {i.cell}" for i in clamps if i.cell != CLAMP_CELL]
    unclamped = []
    for net, pin in sorted(leaving.items(), key=lambda item: item[1]):
        bad = [f"{instance.cell} {instance.name}/{load_pin}" if instance else f"port {load_pin}"
               for instance, load_pin in loads.get(net, [])
               if instance is None or instance.cell != CLAMP_CELL or not CLAMP_NAME.match(instance.name)
               or load_pin != "A"]
        if bad:
            unclamped.append(f"{pin} (net {net}) reaches {bad[0]}" + (f" and {len(bad) - 1} more" if len(bad) > 1 else ""))
        elif len(drivers.get(net, [])) != 1:
            unclamped.append(f"{pin} (net {net}) has {len(drivers.get(net, []))} drivers")

    # every clamp enable is the inverted isolate pin, with no register on the way
    bad_enables = []
    for instance in clamps:
        source, inversions, path = trace_enable(nets.find(instance.pins["B"][0]), drivers, nets)
        if source != ISOLATE_PORT or inversions % 2 != 1:
            bad_enables.append(f"{instance.name}/B comes from {source} through {inversions} inversions")

    results = [
        ("unclamped nets", not unclamped, f"{len(unclamped)} of {len(leaving)} nets leaving {PARTITION}"
         + (f", such as {unclamped[0]}" if unclamped else "")),
        ("partition outputs connected", not unconnected,
         f"{len(outputs) - len(unconnected)} of {len(outputs)} output pins drive a net"
         + (f"; unconnected: {', '.join(unconnected[:4])}" if unconnected else "")),
        ("clamp cells", not resized and len(clamps) >= len(leaving),
         f"{len(clamps)} clamps for {len(leaving)} nets" + (f"; {resized[0]}" if resized else f", all {CLAMP_CELL}")),
        ("clamp enables", not bad_enables and bool(clamps), f"{len(clamps) - len(bad_enables)} of {len(clamps)} clamps "
         f"enabled by {ISOLATE_PORT} through an odd number of inverters and buffers, with no register"
         + (f"; {bad_enables[0]}" if bad_enables else "")),
    ]

    # clamps on the always-on side of the seam
    if args.def_file:
        outside = clamps_outside(args.def_file, partition_size(args.partition_lef), clamps)
        results.append(("clamps outside the partition", outside[0], outside[1]))

    for name, passed, figure in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
    for line in unclamped[1:20]:
        print(f"      {line}")
    failed = [r for r in results if not r[1]]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def partition_size(lef_path):
    text = open(lef_path).read()
    found = re.search(rf"MACRO\s+{PARTITION_CELL}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise CheckError(f"{lef_path}: no SIZE for {PARTITION_CELL}")
    return float(found.group(1)), float(found.group(2))


def clamps_outside(def_path, size, clamps):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        places[name.replace("\\", "")] = (float(x) / units, float(y) / units, orient)
    if PARTITION not in places:
        raise CheckError(f"{def_path}: {PARTITION} is not placed")
    x, y, orient = places[PARTITION]
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    names = [clamp.name for clamp in clamps]
    missing = [n for n in names if n not in places]
    inside = [n for n in names if n in places and x <= places[n][0] < x + width and y <= places[n][1] < y + height]
    if missing:
        return False, f"{len(missing)} clamps not placed in the DEF, such as {missing[0]}"
    return not inside, f"{len(inside)} of {len(clamps)} clamps inside the partition's box" + \
        (f", such as {inside[0]}" if inside else "")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, netlist.NetlistError, OSError, AttributeError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  the check could not run: {error}")
        print("0 passed, 1 failed")
        sys.exit(2)
