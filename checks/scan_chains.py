#!/usr/bin/env python3
"""Reads the chain lists of the top and of the partition, holds them against the
routed netlists, and writes the chain table that the scan shift bench includes."""
import argparse
import os
import re
import sys
from collections import namedtuple

HEADER = re.compile(r"^chain (\d+) clock (\w+) length (\d+) inverting ([01])$")
MEMBER = re.compile(r"^  (\S+)$")
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PLAIN_FLOP = re.compile(r"^\s*((?:DFF|DHL|DLL|SDFL|ASYNC_DFF)\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
CLOCKS = ("clk", "pclk")

Netlist = namedtuple("Netlist", "scan_flops text plain_flops")


class ChainList:
    def __init__(self, path):
        self.path = path
        self.chains = []
        self.problems = []
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            self.problems.append(f"{path}: {error.strerror}")
            return
        chain = None
        for number, line in enumerate(lines, 1):
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                chain = {
                    "number": int(header.group(1)),
                    "clock": header.group(2),
                    "length": int(header.group(3)),
                    "inverting": int(header.group(4)),
                    "flops": [],
                }
                self.chains.append(chain)
            elif member and chain is not None:
                # the list escapes brackets as the database does
                chain["flops"].append(re.sub(r"\\(.)", r"\1", member.group(1)))
            elif line.strip():
                self.problems.append(f"{path}:{number}: unparsed line '{line}'")
        if not self.chains:
            self.problems.append(f"{path}: no chains")
        numbers = [chain["number"] for chain in self.chains]
        if numbers != list(range(len(numbers))):
            self.problems.append(f"{path}: chains numbered {numbers}, expected 0 to {len(numbers) - 1} in order")
        for chain in self.chains:
            where = f"{path}: chain {chain['number']}"
            if len(chain["flops"]) != chain["length"]:
                self.problems.append(f"{where}: length {chain['length']} but {len(chain['flops'])} flops listed")
            # every flop inverts, and the port buffers do not
            if chain["inverting"] != chain["length"] % 2:
                self.problems.append(f"{where}: inverting {chain['inverting']} does not follow from length {chain['length']}")
            if chain["clock"] not in CLOCKS:
                self.problems.append(f"{where}: clock {chain['clock']} is not a port of the top")
            if chain["length"] < 1:
                self.problems.append(f"{where}: empty")


def scan_flops(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        return None, [f"{path}: {error.strerror}"]
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    bodies = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        bodies[name] = text[start:end]
    if module not in bodies:
        return None, [f"{path}: no module {module}"]
    flops = {}
    for match in SCAN_FLOP.finditer(bodies[module]):
        name = match.group(2)
        flops[name[1:] if name.startswith("\\") else name] = match.group(1)
    plain = [match.group(2).lstrip("\\") for match in PLAIN_FLOP.finditer(bodies[module])]
    return Netlist(flops, bodies[module], plain), []


def reference(scope, name):
    return f"{scope}.{name}" if PLAIN_NAME.match(name) else f"{scope}.\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-instance", default="u_lane_b")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_list = ChainList(args.top_chains)
    lane_list = ChainList(args.lane_chains)
    problems = top_list.problems + lane_list.problems
    (top, top_problems) = scan_flops(args.top_netlist, "oeta_rmx")
    (lane, lane_problems) = scan_flops(args.lane_netlist, "rmx_lane_b")
    problems += top_problems + lane_problems
    for chain in lane_list.chains:
        if chain["clock"] != "clk":
            problems.append(f"{args.lane_chains}: chain {chain['number']} on {chain['clock']}, but the partition has only clk")

    # the partition's chains follow the top's on the scan ports
    chains = []
    for chain in top_list.chains:
        chains.append(dict(chain, port=chain["number"], level="top", scope="dut", lane_chain=-1))
    for chain in lane_list.chains:
        chains.append(dict(chain, port=len(top_list.chains) + chain["number"], level="lane",
                           scope=f"dut.{args.lane_instance}", lane_chain=chain["number"]))
    for chain in chains:
        chain["on_pclk"] = int(chain["clock"] == "pclk")
    chains.sort(key=lambda chain: chain["port"])

    if top and lane:
        width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", top.text, re.M)
        if not width or int(width.group(1)) + 1 != len(chains):
            problems.append(f"{args.top_netlist}: scan_in is not {len(chains)} bits wide")
        if not re.search(rf"^\s*rmx_lane_b\s+{re.escape(args.lane_instance)}\s*\(", top.text, re.M):
            problems.append(f"{args.top_netlist}: no rmx_lane_b instance {args.lane_instance}")
        for level, flops, listed in (("top", top.scan_flops, top_list), ("lane", lane.scan_flops, lane_list)):
            seen = {}
            for chain in listed.chains:
                for flop in chain["flops"]:
                    if flop not in flops:
                        problems.append(f"{listed.path}: chain {chain['number']}: {flop} is no scan flop of the netlist")
                    if flop in seen:
                        problems.append(f"{listed.path}: {flop} is on chains {seen[flop]} and {chain['number']}")
                    seen[flop] = chain["number"]
            unchained = sorted(set(flops) - set(seen))
            for flop in unchained[:10]:
                problems.append(f"{level}: scan flop {flop} is on no chain")
            if len(unchained) > 10:
                problems.append(f"{level}: {len(unchained) - 10} more scan flops on no chain")
            print(f"{level}: {len(flops)} scan flops in the netlist, {len(seen)} on {len(listed.chains)} chains")
        # the netlist is written after the chains are stitched, so a newer list
        # belongs to a later placement
        for level, listed, netlist in (("top", args.top_chains, args.top_netlist), ("lane", args.lane_chains, args.lane_netlist)):
            if os.path.getmtime(listed) > os.path.getmtime(netlist):
                print(f"note  {level}: {listed} is newer than {netlist}, so they may come from different runs")
        # flops and latches without scan stay out of the chains, such as the
        # reset synchronizers, which need an asynchronous set
        for level, netlist in (("top", top), ("lane", lane)):
            if netlist.plain_flops:
                print(f"note  {level}: {len(netlist.plain_flops)} flops or latches without scan: {' '.join(netlist.plain_flops)}")

    # chain table and flop probes
    lines = [f"// generated by checks/scan_chains.py from {args.top_chains} and {args.lane_chains}",
             f"localparam int CHAINS = {len(chains)};"]
    for kind, key in (("int", "length"), ("bit", "inverting"), ("bit", "on_pclk"), ("int", "lane_chain")):
        values = ", ".join(str(chain[key]) for chain in chains)
        lines.append(f"localparam {kind} {key.upper()} [CHAINS] = '{{{values}}};")
    lines.append("")
    for chain in chains:
        lines.append(f"task automatic check_flops_{chain['port']}(input int shifts);")
        for position, flop in enumerate(chain["flops"], 1):
            lines.append(f"  flop_state({chain['port']}, {position}, shifts, {reference(chain['scope'], flop)}.QN);")
        lines.append("endtask")
        lines.append("")
    lines.append("task automatic check_flops(input int chain, input int shifts);")
    lines.append("  case (chain)")
    for chain in chains:
        lines.append(f"    {chain['port']}: check_flops_{chain['port']}(shifts);")
    lines.append("  endcase")
    lines.append("endtask")
    try:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    except OSError as error:
        problems.append(f"{args.out}: {error.strerror}")

    for chain in chains:
        print(f"scan port {chain['port']}: {chain['level']} chain {chain['number']} on {chain['clock']}, "
              f"{chain['length']} flops, {'inverting' if chain['inverting'] else 'not inverting'}")
    for problem in problems:
        print(f"FAIL  chain lists: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
