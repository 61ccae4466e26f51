#!/usr/bin/env python3
"""Seeds the faults of a case file into copies of the chain lists or netlists, and
prints for each the case name, the scan port that must fail and the make
variables that point the scan shift check at the copies."""
import argparse
import os
import re
import sys

from scan_chains import ChainList

LEVELS = ("top", "lane")


def parse_faults(path):
    faults = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) == 4 and words[1] == "short" and words[2] in LEVELS and words[3].isdigit():
            faults.append((words[0], "short", words[2], int(words[3]), None))
        elif len(words) == 5 and words[1] == "swap" and words[2] in LEVELS and words[3].isdigit() and words[4].isdigit():
            faults.append((words[0], "swap", words[2], int(words[3]), int(words[4])))
        elif (len(words) == 6 and words[1] == "exchange" and words[2] in LEVELS
              and all(word.isdigit() for word in words[3:])):
            faults.append((words[0], "exchange", words[2], int(words[3]), (int(words[4]), int(words[5]))))
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    if not faults:
        raise ValueError(f"{path}: no faults")
    return faults


def short_chain(source, chain_number, out):
    text = open(source).read()
    header = re.compile(rf"^chain {chain_number} clock (\w+) length (\d+) inverting [01]$", re.M)
    match = header.search(text)
    if not match:
        raise ValueError(f"{source}: no chain {chain_number}")
    length = int(match.group(2)) - 1
    start = match.end() + 1
    lines = text[start:].splitlines(keepends=True)
    count = 0
    while count < len(lines) and lines[count].startswith("  "):
        count += 1
    kept = lines[:count - 1] + lines[count:]
    header_line = f"chain {chain_number} clock {match.group(1)} length {length} inverting {length % 2}"
    with open(out, "w") as file:
        file.write(text[:match.start()] + header_line + "\n" + "".join(kept))


def escaped(name):
    return re.escape(name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name + " ")


def scan_input(text, source, flop):
    match = re.search(rf"^\s*SDFH\w+\s+{escaped(flop)}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise ValueError(f"{source}: no scan flop {flop}")
    pin = re.search(r"\.SI\(([^)]*)\)", match.group(1))
    if not pin:
        raise ValueError(f"{source}: {flop} has no SI connection")
    return (match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1))


def reconnect(text, spans, nets):
    for (start, end, _), net in sorted(zip(spans, nets), reverse=True):
        text = text[:start] + net + text[end:]
    return text


def swap_links(source, flops, out):
    text = open(source).read()
    spans = [scan_input(text, source, flop) for flop in flops]
    with open(out, "w") as file:
        file.write(reconnect(text, spans, [spans[1][2], spans[0][2]]))


# the flops at two positions trade places and the chain keeps its length: each
# moved flop and each flop after one takes the scan input net that its new
# predecessor drives
def exchange_flops(source, flops, positions, out):
    text = open(source).read()
    order = list(flops)
    (first, second) = (positions[0] - 1, positions[1] - 1)
    order[first], order[second] = order[second], order[first]
    changed = sorted({first, first + 1, second, second + 1})
    spans = [scan_input(text, source, order[index]) for index in changed]
    successor = {None: flops[0]}
    successor.update(zip(flops, flops[1:]))
    nets = [scan_input(text, source, successor[order[index - 1] if index else None])[2] for index in changed]
    with open(out, "w") as file:
        file.write(reconnect(text, spans, nets))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chain_lists = {"top": args.top_chains, "lane": args.lane_chains}
    netlists = {"top": args.top_netlist, "lane": args.lane_netlist}
    variables = {"top": ("SCAN_TOP_CHAINS", "SCAN_TOP"), "lane": ("SCAN_LANE_CHAINS", "SCAN_LANE")}
    try:
        faults = parse_faults(args.faults)
        top_chains = ChainList(args.top_chains)
        lane_chains = ChainList(args.lane_chains)
        for listed in (top_chains, lane_chains):
            if listed.problems:
                raise ValueError("; ".join(listed.problems))
        lists = {"top": top_chains, "lane": lane_chains}
        for (name, kind, level, chain, position) in faults:
            folder = os.path.join(args.out, name)
            os.makedirs(folder, exist_ok=True)
            if chain >= len(lists[level].chains):
                raise ValueError(f"{args.faults}: {name}: no {level} chain {chain}")
            port = chain + (len(top_chains.chains) if level == "lane" else 0)
            if kind == "short":
                copy = os.path.join(folder, os.path.basename(chain_lists[level]))
                short_chain(chain_lists[level], chain, copy)
                print(f"{name} {port} {variables[level][0]}={copy}")
            elif kind == "exchange":
                flops = lists[level].chains[chain]["flops"]
                if not 1 <= position[0] < position[1] < len(flops):
                    raise ValueError(f"{args.faults}: {name}: positions {position} are not two of chain {chain} before its last")
                copy = os.path.join(folder, os.path.basename(netlists[level]))
                exchange_flops(netlists[level], flops, position, copy)
                print(f"{name} {port} {variables[level][1]}={copy}")
            else:
                flops = lists[level].chains[chain]["flops"]
                if position < 1 or position + 2 > len(flops):
                    raise ValueError(f"{args.faults}: {name}: position {position} is outside chain {chain}")
                copy = os.path.join(folder, os.path.basename(netlists[level]))
                swap_links(netlists[level], [flops[position - 1], flops[position + 1]], copy)
                print(f"{name} {port} {variables[level][1]}={copy}")
    except (OSError, ValueError) as error:
        print(f"FAIL  scan faults: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
