#!/usr/bin/env python3
"""Writes the include file of the power-cycle testbench: domain B's power switch and the walk of always-on flops."""
import argparse
import glob
import os
import re
import sys

import netlist

PARTITION_CELL = "rmx_lane_b"
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
CLAMP = re.compile(r"^u_clamp_\w+\.g_bit\[\d+\]\.u_clamp_and$")
RTL_OUTPUT = re.compile(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*,?\s*$", re.M)


class CheckError(Exception):
    pass


def partition_outputs(path):
    if path.endswith(".sv"):
        outputs = RTL_OUTPUT.findall(open(path).read())
    else:
        modules = netlist.read(path)
        if PARTITION_CELL not in modules:
            raise CheckError(f"{path} holds no module {PARTITION_CELL}")
        outputs = [n for n, kind in modules[PARTITION_CELL].ports.items() if kind == "output"]
    if not outputs:
        raise CheckError(f"{path}: no outputs of {PARTITION_CELL}")
    return outputs


def top_flops(path):
    modules = netlist.read(path)
    if "oeta_rmx" not in modules:
        raise CheckError(f"{path} holds no module oeta_rmx")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if len(lefs) < 3:
        raise CheckError(f"kit cell LEFs missing under {platform}")
    directions = netlist.pin_directions(lefs)
    flops = []
    clamps = [instance.name for instance in modules["oeta_rmx"].instances if CLAMP.match(instance.name)]
    for instance in modules["oeta_rmx"].instances:
        if not FLOP.match(instance.cell):
            continue
        outputs = [p for p in instance.pins if directions.get(instance.cell, {}).get(p) == "output"]
        if len(outputs) != 1:
            raise CheckError(f"flop {instance.name} ({instance.cell}) has {len(outputs)} output pins")
        flops.append((instance.name, outputs[0]))
    if not flops:
        raise CheckError(f"{path}: no flops in oeta_rmx")
    if not clamps:
        raise CheckError(f"{path}: no clamps in oeta_rmx")
    return flops, clamps


def rtl_variable(flop_name):
    # synthesis names a flop after its register and bit, then a suffix of its own
    name = flop_name.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="rtl/rmx_lane_b.sv, or the partition's netlist")
    parser.add_argument("--flops", required=True, help="the top's netlist, whose flops are walked")
    parser.add_argument("--rtl", action="store_true", help="walk the registers of the RTL that those flops come from")
    parser.add_argument("--scope", default="bench.dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.partition, args.flops):
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    outputs = partition_outputs(args.partition)
    flops, clamps = top_flops(args.flops)
    lines = [f"// written by checks/power_hooks.py from {args.partition} and {args.flops}", ""]

    lines.append("task automatic domain_b_off();")
    lines += [f"  force {args.scope}.u_lane_b.{name} = 'x;" for name in outputs]
    lines += ["endtask", "", "task automatic domain_b_on();"]
    lines += [f"  release {args.scope}.u_lane_b.{name};" for name in outputs]
    lines += ["endtask", ""]

    # the clamp cells keep their names in the rtl and in netlists
    lines.append(f"localparam int CLAMPS = {len(clamps)};")
    lines += ["", "function automatic int clamp_inputs_known();", "  int known = 0;"]
    for name in clamps:
        reference = f"{args.scope}.{name}.A" if args.rtl else f"{args.scope}.\\{name} .A"
        lines.append(f"  known += !$isunknown({reference});")
    lines += ["  return known;", "endfunction", ""]

    if args.rtl:
        variables = sorted({rtl_variable(name) for name, _ in flops})
        lines.append(f"localparam int ALWAYS_ON_FLOPS = {len(variables)};")
        lines += ["", "function automatic int walk_always_on(int report);", "  int unknown = 0;",
                  "  logic [8191:0] bits;"]
        for variable in variables:
            lines.append(f"  bits = {{>>{{{args.scope}.{variable}}}}};")
            lines.append(f"  if ($isunknown(bits)) begin unknown++; "
                         f"if (unknown <= report) $display(\"unknown  {variable}\"); end")
    else:
        lines.append(f"localparam int ALWAYS_ON_FLOPS = {len(flops)};")
        lines += ["", "function automatic int walk_always_on(int report);", "  int unknown = 0;"]
        for name, pin in flops:
            lines.append(f"  if ($isunknown({args.scope}.\\{name} .{pin})) begin unknown++; "
                         f"if (unknown <= report) $display(\"unknown  %s\", \"{name}\"); end")
    lines += ["  return unknown;", "endfunction", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{args.out}: {len(outputs)} partition outputs, {len(flops)} always-on flops"
          + (f" in {len(set(rtl_variable(n) for n, _ in flops))} registers of the RTL" if args.rtl else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, netlist.NetlistError, OSError, ValueError) as error:
        print(f"power_hooks: {error}", file=sys.stderr)
        sys.exit(2)
