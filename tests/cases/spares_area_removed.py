#!/usr/bin/env python3
"""Writes a copy of a level's netlist and DEF without the spare groups around one unit's registers."""
import argparse
import fnmatch
import re
import sys


def components(def_text):
    places = {}
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text, re.M):
        places[name.replace("\\", "")] = (master, int(x), int(y))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--unit", nargs="+", required=True, help="name patterns of the unit's registers")
    parser.add_argument("--radius", type=float, default=36.0, help="um from the registers' mean position")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-def", required=True)
    args = parser.parse_args()

    def_text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", def_text, re.S | re.M).group(0)
    places = components(section)

    # the unit and the groups around it
    registers = [(x, y) for name, (master, x, y) in places.items()
                 if re.match(r"(SDF|DFF)", master) and any(fnmatch.fnmatchcase(name, p) for p in args.unit)]
    if not registers:
        sys.exit(f"no registers match {' '.join(args.unit)}")
    unit_x = sum(p[0] for p in registers) / len(registers) / units
    unit_y = sum(p[1] for p in registers) / len(registers) / units
    members = {}
    for name, (_, x, y) in places.items():
        found = re.match(r"^(spare_[a-z_]+_\d+)_\w+$", name)
        if found:
            members.setdefault(found.group(1), []).append((x / units, y / units))
    removed = set()
    for group, points in members.items():
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        if abs(x - unit_x) + abs(y - unit_y) <= args.radius:
            removed.add(group)
    if not removed:
        sys.exit(f"no spare group within {args.radius} um of {unit_x:.1f} {unit_y:.1f}")
    doomed = re.compile(r"^(" + "|".join(re.escape(g) for g in sorted(removed)) + r")_\w+$")

    # layout without the groups' cells and their own nets
    lines, count = [], 0
    for line in section.splitlines()[1:-1]:
        found = re.match(r"^\s*-\s+(\S+)\s", line)
        if found and doomed.match(found.group(1)):
            continue
        lines.append(line)
        count += bool(found)
    new_section = "\n".join([f"COMPONENTS {count} ;"] + lines + ["END COMPONENTS"])
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.S | re.M)
    statements = re.findall(r"^\s*-\s.*?;\s*$\n?", nets.group(1), re.S | re.M)
    kept = []
    for statement in statements:
        name = statement.split()[1]
        if doomed.match(name):
            continue
        statement = re.sub(r"\(\s*(\S+)\s+\S+\s*\)", lambda m: "" if doomed.match(m.group(1)) else m.group(0), statement)
        kept.append(statement)
    new_nets = f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS"
    def_text = def_text[:nets.start()] + new_nets + def_text[nets.end():]
    def_text = def_text.replace(section, new_section)
    with open(args.out_def, "w") as handle:
        handle.write(def_text)

    # netlist without the groups' instances
    out, skipping, dropped = [], False, 0
    for line in open(args.netlist):
        if not skipping:
            found = re.match(r"^\s*\w+\s+\\?(\S+)\s+\(", line)
            if found and doomed.match(found.group(1)):
                skipping = True
                dropped += 1
        if skipping:
            skipping = not line.rstrip().endswith(");")
            continue
        out.append(line)
    with open(args.out_netlist, "w") as handle:
        handle.writelines(out)
    print(f"unit at {unit_x:.1f} {unit_y:.1f}: removed {len(removed)} groups ({', '.join(sorted(removed))}), "
          f"{dropped} instances")


if __name__ == "__main__":
    main()
