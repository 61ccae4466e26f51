#!/usr/bin/env python3
"""Checks a level's spare groups, revision cells and spare crossings on its netlist and DEF."""
import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import Counter

import netlist

REACH = 30.0
DENSE_GROUPS = 4
HALO = 2.0
EDGE = 3.0
CROSSINGS = 4
REVISION_BITS = 8
SRAMS = ("fakeram7_64x21", "fakeram7_128x64", "fakeram_256x64", "fakeram_256x128")
PARTITION_CELL = "rmx_lane_b"
RVT = "_ASAP7_75t_R"

# kind, master and count of the cells of one group, as the placement stage
# names them: <group>_<kind>_<i>, <group>_gate, <group>_tie
GROUP_CELLS = [
    ("inv", "INVx1", 2), ("buf", "BUFx2", 2), ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2),
    ("aoi21", "AOI21x1", 2), ("oai21", "OAI21x1", 2), ("nand3", "NAND3x1", 1), ("nor3", "NOR3x1", 1),
    ("xor2", "XOR2x2", 1), ("ao22", "AO22x1", 1), ("delay", "HB1xp67", 1),
    ("flop", "SDFHx1", 2), ("gate", "ICGx1", 1), ("tie", "TIELOx1", 1),
]


def group_members():
    members = {}
    for kind, master, count in GROUP_CELLS:
        if kind in ("gate", "tie"):
            members[kind] = (kind, master + RVT)
        else:
            for i in range(count):
                members[f"{kind}_{i}"] = (kind, master + RVT)
    return members


MEMBERS = group_members()
COMBINATIONAL_KINDS = {kind for kind, _, _ in GROUP_CELLS} - {"flop", "gate", "tie"}

LEVELS = {
    "oeta_rmx": {
        "domain": "always-on",
        "groups": [(re.compile(r"^(spare_top_(\d+))_(\w+)$"), "clk"), (re.compile(r"^(spare_pclk_(\d+))_(\w+)$"), "pclk")],
        "enables": {"clk": "u_spare_enable.u_cell", "pclk": "u_apb.u_spare_enable.u_cell"},
        "resets": {"clk": ("u_reset_sync.reset", re.compile(r"^u_reset_sync\.reset(\$\S*)?$")),
                   "pclk": ("u_apb.u_reset_sync_apb.reset", re.compile(r"^u_apb\.u_reset_sync_apb\.reset(\$\S*)?$"))},
        "units": [
            ("registers", ["u_regs.*"], None),
            ("configuration", ["u_lane_a.cfg_*_entry*", "u_lane_a.access_*", "u_lane_a.cfg_rdata*"], None),
            ("memory_test", ["u_lane_a.u_mbist.*"], None),
            ("scheduler", ["u_sched.decision_*", "u_sched.grant_*"], None),
            ("output", ["u_out.*"], None),
            ("apb", ["u_apb.*"], "pclk"),
        ],
    },
    "rmx_lane_b": {
        "domain": "B",
        "groups": [(re.compile(r"^(spare_lane_b_(\d+))_(\w+)$"), "clk")],
        "enables": {"clk": "u_spare_enable.u_cell"},
        "resets": {"clk": "rst"},
        "units": [
            ("configuration", ["u_lane_b.cfg_*_entry*", "u_lane_b.access_*", "u_lane_b.cfg_rdata*"], None),
            ("memory_test", ["u_lane_b.u_mbist.*"], None),
        ],
    },
}

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
REGISTER = re.compile(r"^(SDF|DFF)")
TIE_LOW = re.compile(r"^TIELO\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
READ_DATA = re.compile(r"^u_regs\.read_data\[(\d+)\](\$\S*)?$")
CHAIN_BUFFER = re.compile(r"^scan_out_\d+_buffer$")


class CheckError(Exception):
    pass


# library and layout

def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    cells = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if len(cells) < 3:
        raise CheckError(f"kit cell LEFs missing under {platform}")
    srams = [os.path.join(platform, f"{name}.lef") for name in SRAMS]
    missing = [path for path in srams if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing SRAM LEF {missing[0]}")
    return cells + srams


def read_lef(paths):
    """Returns each macro's size and class, and the core site's size, in um."""
    sizes, classes, site = {}, {}, None
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1).split()[0] if kind else "CORE"
        found = re.search(r"^SITE\s+asap7sc7p5t\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if found and site is None:
            site = (float(found.group(1)), float(found.group(2)))
    return sizes, classes, site


class Layout:
    def __init__(self, path):
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        if not units or not design:
            raise CheckError(f"{path}: no UNITS or DESIGN line")
        self.units = float(units.group(1))
        self.design = design.group(1)
        self.rows = []
        for x, y, count_x, count_y, step_x, step_y in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            self.rows.append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
        if not self.rows:
            raise CheckError(f"{path}: no ROW lines")
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise CheckError(f"{path}: no COMPONENTS section")
        self.components = {}
        statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
        for statement in statements:
            found = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
            if not found:
                raise CheckError(f"{path}: unparsed component '{statement[:80]}'")
            name, master, rest = found.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
            self.components[name.replace("\\", "")] = (master, status, int(x) / self.units, int(y) / self.units, orient)
        if len(self.components) != int(section.group(1)):
            raise CheckError(f"{path}: {len(self.components)} components read, {section.group(1)} declared")

    def core(self, site):
        width, height = site
        boxes = []
        for x, y, count_x, count_y, step_x, step_y in self.rows:
            x0, y0 = x / self.units, y / self.units
            x1 = x0 + (count_x - 1) * step_x / self.units + width
            y1 = y0 + (count_y - 1) * step_y / self.units + height
            boxes.append((x0, y0, x1, y1))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


class Places:
    """Free places as the placement stage finds them: off every macro and its halo, inside the core's margin."""

    def __init__(self, core, blocked):
        self.core = core
        self.blocked = blocked

    def free(self, x, y):
        x0, y0, x1, y1 = self.core
        if x < x0 + EDGE or x > x1 - EDGE or y < y0 + EDGE or y > y1 - EDGE:
            return False
        return not any(bx0 - HALO <= x <= bx1 + HALO and by0 - HALO <= y <= by1 + HALO for bx0, by0, bx1, by1 in self.blocked)

    def nearest(self, x, y):
        if self.free(x, y):
            return x, y
        step = 0.5
        for ring in range(1, 401):
            for dx in range(-ring, ring + 1):
                dy = ring - abs(dx)
                for sy in sorted({dy, -dy}):
                    if self.free(x + dx * step, y + sy * step):
                        return x + dx * step, y + sy * step
        raise CheckError(f"no free place within 200 um of {x:.1f} {y:.1f}")


def box_of(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# netlist

class Graph:
    def __init__(self, module, directions, classes):
        self.module = module
        self.directions = directions
        self.classes = classes
        self.nets, self.drivers, self.loads, unknown = netlist.connectivity(module, directions)
        if unknown:
            raise CheckError(f"cells without a LEF: {', '.join(sorted(unknown)[:5])}")
        self.instances = {instance.name: instance for instance in module.instances}

    def net(self, instance, pin):
        """Net on a pin bit such as 'A' or 'spare_out[2]', or None when open or constant."""
        bits = instance.pins.get(pin)
        if bits is None:
            bus = re.match(r"^(\S+)\[(\d+)\]$", pin)
            if not bus or bus.group(1) not in instance.pins:
                return None
            bits = instance.pins[bus.group(1)]
            offset = len(bits) - 1 - int(bus.group(2))
            if offset < 0:
                return None
            bits = bits[offset:offset + 1]
        if len(bits) != 1 or bits[0].startswith("1'b"):
            return None
        return self.nets.find(bits[0])

    def port_net(self, bit):
        return self.nets.find(bit)

    def trace_back(self, net, clock_gates=False, stop=(), limit=256):
        """Walks back through buffers, inverters and optionally clock gates; returns the source, inversions and path."""
        inversions, path = 0, []
        for _ in range(limit):
            if net is None:
                return ("open", None), inversions, path
            sources = self.drivers.get(net, [])
            if len(sources) != 1:
                return (f"{len(sources)} drivers", net), inversions, path
            instance, pin = sources[0]
            if instance is None:
                return ("port", pin), inversions, path
            if instance.name in stop:
                return (instance, pin), inversions, path
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                inversions += bool(INVERTER.match(instance.cell))
                path.append(instance.name)
                net = self.net(instance, "A")
            elif clock_gates and CLOCK_GATE.match(instance.cell) and pin == "GCLK":
                path.append(instance.name)
                net = self.net(instance, "CLK")
            else:
                return (instance, pin), inversions, path
        return ("a chain too long", net), inversions, path

    def forward(self, net):
        """Nets reached from a net through buffers and inverters, with their inversions."""
        reached = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, pin in self.loads.get(current, []):
                if instance is None or pin != "A":
                    continue
                if not (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    continue
                output = self.net(instance, "Y")
                if output is not None and output not in reached:
                    reached[output] = reached[current] + bool(INVERTER.match(instance.cell))
                    queue.append(output)
        return reached


def describe(source):
    kind, detail = source
    if kind == "port":
        return f"port {detail}"
    if isinstance(kind, netlist.Instance):
        return f"{kind.cell} {kind.name}/{detail}"
    return f"{kind} on {detail}" if detail else kind


# spares

def find_groups(settings, graph, layout):
    """Sorts every spare_ cell of the netlist and the DEF into its group."""
    groups, unknown, clocks = {}, [], {}
    names = set(n for n in graph.instances if n.startswith("spare_")) | set(n for n in layout.components if n.startswith("spare_"))
    for name in sorted(names):
        for pattern, clock in settings["groups"]:
            found = pattern.match(name)
            if found and found.group(3) in MEMBERS:
                groups.setdefault(found.group(1), {})[found.group(3)] = name
                clocks[found.group(1)] = clock
                break
        else:
            unknown.append(name)
    return groups, unknown, clocks


def group_number(group):
    return int(group.rsplit("_", 1)[1])


def check_cells(groups, unknown, graph, layout):
    missing, masters, absent, unplaced = [], [], [], []
    for group, cells in groups.items():
        for member, (_, master) in MEMBERS.items():
            name = cells.get(member)
            if name is None:
                missing.append(f"{group}_{member}")
                continue
            instance = graph.instances.get(name)
            component = layout.components.get(name)
            if instance is None:
                absent.append(f"{name} not in the netlist")
            elif instance.cell != master:
                masters.append(f"{name} is {instance.cell}, not {master}")
            if component is None:
                absent.append(f"{name} not in the DEF")
            elif component[1] == "UNPLACED":
                unplaced.append(name)
            elif component[0] != master:
                masters.append(f"{name} is {component[0]} in the DEF, not {master}")
    problems = [f"unknown spare cell {n}" for n in unknown] + [f"{n} missing" for n in missing] + masters + absent \
        + [f"{n} not placed" for n in unplaced]
    return problems


def group_positions(groups, layout):
    positions = {}
    for group, cells in groups.items():
        placed = [layout.components[n] for n in cells.values() if n in layout.components]
        if placed:
            positions[group] = (sum(c[2] for c in placed) / len(placed), sum(c[3] for c in placed) / len(placed))
    return positions


def check_ties(groups, graph):
    problems = []
    for group, cells in sorted(groups.items()):
        tie = graph.instances.get(cells.get("tie"))
        low = graph.net(tie, "L") if tie else None
        if low is None:
            problems.append(f"{group} has no tie net")
            continue
        if low != f"{group}_low":
            problems.append(f"{group}'s tie drives {low}, not {group}_low")
        sources = graph.drivers.get(low, [])
        if len(sources) != 1:
            problems.append(f"{low} has {len(sources)} drivers")
        for member, name in cells.items():
            kind = MEMBERS[member][0]
            instance = graph.instances.get(name)
            if instance is None or kind not in COMBINATIONAL_KINDS | {"flop"}:
                continue
            pins = ["D"] if kind == "flop" else [p for p, d in graph.directions[instance.cell].items() if d == "input"]
            for pin in pins:
                if graph.net(instance, pin) != low:
                    problems.append(f"{name}/{pin} is on {graph.net(instance, pin) or 'nothing'}, not {low}")
    return problems


def check_outputs(groups, graph):
    problems = []
    for group, cells in sorted(groups.items()):
        tie = graph.instances.get(cells.get("tie"))
        low = graph.net(tie, "L") if tie else None
        for instance, pin in graph.loads.get(low, []) if low else []:
            if instance is None or not instance.name.startswith(group + "_"):
                problems.append(f"{low} loads {describe((instance, pin)) if instance else 'port ' + pin}")
        for member, name in sorted(cells.items()):
            kind = MEMBERS[member][0]
            instance = graph.instances.get(name)
            if instance is None:
                continue
            if kind in COMBINATIONAL_KINDS:
                net = graph.net(instance, "Y")
                if net is not None and graph.loads.get(net):
                    load = graph.loads[net][0]
                    problems.append(f"{name}/Y drives {net}, loading {describe(load) if load[0] else 'port ' + load[1]}"
                                    + (f" and {len(graph.loads[net]) - 1} more" if len(graph.loads[net]) > 1 else ""))
            elif kind == "flop":
                bad = chain_loads(graph, graph.net(instance, "QN"))
                if bad:
                    problems.append(f"{name}/QN loads {bad[0]}" + (f" and {len(bad) - 1} more" if len(bad) > 1 else ""))
    return problems


def chain_loads(graph, net, depth=0):
    """Loads of a spare flop's output other than a scan input, through the chain's buffers."""
    if net is None or depth > 32:
        return [] if net is None else [f"a chain of buffers longer than 32 from {net}"]
    bad = []
    for instance, pin in graph.loads.get(net, []):
        if instance is None:
            bad.append(f"port {pin}")
        elif REGISTER.match(instance.cell) and pin == "SI":
            continue
        elif CHAIN_BUFFER.match(instance.name) and pin == "A":
            continue
        elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
            bad += chain_loads(graph, graph.net(instance, "Y"), depth + 1)
        else:
            bad.append(describe((instance, pin)))
    return bad


def scan_successors(graph, net, depth=0):
    """Scan flops whose SI a net reaches through buffers."""
    found = []
    for instance, pin in graph.loads.get(net, []) if net is not None and depth <= 32 else []:
        if instance is not None and REGISTER.match(instance.cell) and pin == "SI":
            found.append(instance)
        elif instance is not None and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
            found += scan_successors(graph, graph.net(instance, "Y"), depth + 1)
    return found


def check_scan_enable(groups, graph):
    if "scan_en" not in graph.module.ports:
        return ["no port scan_en"]
    tree = {net for net, inversions in graph.forward(graph.port_net("scan_en")).items() if inversions % 2 == 0}
    problems = []
    for group, cells in sorted(groups.items()):
        for member, name in sorted(cells.items()):
            instance = graph.instances.get(name)
            if instance is None or MEMBERS[member][0] not in ("flop", "gate"):
                continue
            net = graph.net(instance, "SE")
            if net not in tree:
                problems.append(f"{name}/SE is on {net or 'nothing'}, not on the scan-enable tree")
    return problems


def check_clocks(groups, clocks, graph):
    problems = []
    for group, cells in sorted(groups.items()):
        gate = graph.instances.get(cells.get("gate"))
        if gate is None:
            continue
        gated = graph.net(gate, "GCLK")
        for member in ("flop_0", "flop_1"):
            flop = graph.instances.get(cells.get(member))
            if flop is None:
                continue
            source, inversions, _ = graph.trace_back(graph.net(flop, "CLK"))
            if source != (gate, "GCLK") or inversions % 2:
                problems.append(f"{flop.name}/CLK comes from {describe(source)}, not {gate.name}/GCLK")
            for following in scan_successors(graph, graph.net(flop, "QN")):
                root = graph.trace_back(graph.net(following, "CLK"), clock_gates=True)[0]
                if root != ("port", clocks[group]):
                    problems.append(f"{flop.name} shifts into {following.name}, clocked from {describe(root)}, "
                                    f"not from {clocks[group]}")
        if gated is None:
            problems.append(f"{gate.name}/GCLK is open")
        source, inversions, path = graph.trace_back(graph.net(gate, "CLK"), clock_gates=True)
        if source != ("port", clocks[group]) or inversions % 2:
            problems.append(f"{gate.name}/CLK comes from {describe(source)} through {inversions} inversions, "
                            f"not from {clocks[group]}")
    return problems


def check_enables(settings, groups, clocks, graph):
    problems, sources = [], {}
    for clock, cell_name in settings["enables"].items():
        cell = graph.instances.get(cell_name)
        if cell is None:
            problems.append(f"no enable cell {cell_name}")
            continue
        source, inversions, path = graph.trace_back(graph.net(cell, "A"))
        reset = settings["resets"][clock]
        if isinstance(reset, str):
            good = source == ("port", reset) and inversions % 2 == 0
            expected = f"port {reset}"
        else:
            # the reset flop's QN holds the inverted state
            instance, pin = source
            polarity = inversions + (pin == "QN")
            good = isinstance(instance, netlist.Instance) and bool(reset[1].match(instance.name)) and polarity % 2 == 0
            expected = f"the reset flop {reset[0]}"
        sources[clock] = f"{cell_name} from {describe(source)} through {inversions} inversions"
        if not good:
            problems.append(f"{cell_name}/A comes from {describe(source)} through {inversions} inversions, "
                            f"not from {expected} asserted high")
    for group, cells in sorted(groups.items()):
        gate = graph.instances.get(cells.get("gate"))
        cell_name = settings["enables"].get(clocks[group])
        if gate is None or cell_name is None:
            continue
        source, inversions, _ = graph.trace_back(graph.net(gate, "ENA"), stop=(cell_name,))
        instance, pin = source
        if not (isinstance(instance, netlist.Instance) and instance.name == cell_name and pin == "Y") or inversions % 2:
            problems.append(f"{gate.name}/ENA comes from {describe(source)} through {inversions} inversions, "
                            f"not from {cell_name}/Y")
    return problems, sources


# units and reach

def unit_positions(settings, graph, layout, places):
    positions, problems = {}, []
    roots = {}
    for unit, patterns, clock in settings["units"]:
        points = []
        for name, component in layout.components.items():
            if not REGISTER.match(component[0]) or not any(fnmatch.fnmatchcase(name, p) for p in patterns):
                continue
            if clock is not None:
                instance = graph.instances.get(name)
                if instance is None:
                    continue
                net = graph.net(instance, "CLK")
                if net not in roots:
                    roots[net] = graph.trace_back(net, clock_gates=True)[0]
                if roots[net] != ("port", clock):
                    continue
            points.append((component[2], component[3]))
        if not points:
            problems.append(f"unit {unit}: no registers match {' '.join(patterns)}"
                            + (f" on {clock}" if clock else ""))
            continue
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        positions[unit] = places.nearest(x, y) + (len(points),)
    return positions, problems


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def largest_distance(layout, classes, positions):
    """Largest distance from a standard cell to its nearest group, with the cell, the group and the cells beyond reach."""
    worst, count, beyond = (-1.0, None, None), 0, 0
    for name, (master, status, x, y, _) in layout.components.items():
        if classes.get(master) != "CORE" or PHYSICAL.match(master):
            continue
        count += 1
        nearest = min((abs(x - cx) + abs(y - cy), group) for group, (cx, cy) in positions.items())
        beyond += nearest[0] > REACH
        if nearest[0] > worst[0]:
            worst = (nearest[0], f"{name} at {x:.1f} {y:.1f}", nearest[1])
    return worst, count, beyond


# revision cells

def check_revision(graph, layout, sizes, site_width, expected):
    problems, rows, value, paths = [], [], 0, []
    registers = {}
    for name, instance in graph.instances.items():
        found = READ_DATA.match(name)
        if found and REGISTER.match(instance.cell):
            registers[int(found.group(1))] = instance
    for bit in range(REVISION_BITS):
        high = graph.instances.get(f"u_regs.g_revision[{bit}].u_high")
        low = graph.instances.get(f"u_regs.g_revision[{bit}].u_low")
        pair = [("high", high, "TIEHIx1" + RVT, "H"), ("low", low, "TIELOx1" + RVT, "L")]
        bad = [f"bit {bit}: no {side} cell" for side, cell, _, _ in pair if cell is None]
        bad += [f"bit {bit}: {cell.name} is {cell.cell}" for _, cell, master, _ in pair if cell and cell.cell != master]
        if bad:
            problems += bad
            rows.append((bit, None, None))
            continue
        placed = [layout.components.get(cell.name) for _, cell, _, _ in pair]
        if None in placed:
            problems.append(f"bit {bit}: pair not in the DEF")
        else:
            loose = [cell.name for (_, cell, _, _), place in zip(pair, placed) if place[1] != "FIXED"]
            if loose:
                problems.append(f"bit {bit}: {loose[0]} is not FIXED")
            left, right = sorted(placed, key=lambda c: c[2])
            gap = right[2] - (left[2] + sizes[left[0]][0])
            if abs(left[3] - right[3]) > 1e-6 or gap < -1e-6 or gap > site_width + 1e-6:
                problems.append(f"bit {bit}: pair not side by side ({left[2]:.3f} {left[3]:.3f} and "
                                f"{right[2]:.3f} {right[3]:.3f})")
        outputs = [(side, cell, graph.net(cell, pin)) for side, cell, _, pin in pair]
        driving = [(side, cell, net) for side, cell, net in outputs if net is not None and graph.loads.get(net)]
        if len(driving) != 1:
            problems.append(f"bit {bit}: {len(driving)} cells of the pair drive a load")
            rows.append((bit, None, outputs))
            continue
        side, cell, net = driving[0]
        value |= (side == "high") << bit
        rows.append((bit, (side, cell, net), outputs))
        target = registers.get(bit)
        if target is None:
            problems.append(f"bit {bit}: no read-data register u_regs.read_data[{bit}]")
            continue
        if not reaches(graph, net, target):
            problems.append(f"bit {bit}: {net} does not reach {target.name}/D through logic alone")
        else:
            paths.append(bit)
    if not problems and value != expected:
        problems.append(f"the pairs give 0x{value:02X}, not 0x{expected:02X}")
    return problems, rows, value, paths


def reaches(graph, start, target, limit=20000):
    seen, queue = {start}, [start]
    while queue and len(seen) < limit:
        net = queue.pop()
        for instance, pin in graph.loads.get(net, []):
            if instance is None:
                continue
            if instance is target and pin == "D":
                return True
            directions = graph.directions.get(instance.cell, {})
            if SEQUENTIAL.match(instance.cell) or graph.classes.get(instance.cell) != "CORE":
                continue
            for output in (p for p, d in directions.items() if d == "output"):
                following = graph.net(instance, output)
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append(following)
    return False


# spare crossings

def single_tie(graph, net, only):
    sources = graph.drivers.get(net, [])
    if len(sources) != 1 or sources[0][0] is None or not TIE_LOW.match(sources[0][0].cell):
        return f"is driven by {', '.join(describe(s) if s[0] else 'port ' + s[1] for s in sources) or 'nothing'}"
    loads = graph.loads.get(net, [])
    if loads != [only]:
        return f"shares its tie {sources[0][0].name} with {len(loads) - 1} other pins"
    return None


def check_crossings_partition(graph):
    problems = []
    for bit in range(CROSSINGS):
        port = f"spare_out[{bit}]"
        if "spare_out" not in graph.module.ports:
            problems.append("no port spare_out")
            break
        problem = single_tie(graph, graph.port_net(port), (None, port))
        if problem:
            problems.append(f"{port} {problem}")
    for bit in range(CROSSINGS):
        port = f"spare_in[{bit}]"
        if "spare_in" not in graph.module.ports:
            problems.append("no port spare_in")
            break
        loads = graph.loads.get(graph.port_net(port), [])
        if loads:
            problems.append(f"{port} loads {describe(loads[0])}")
    return problems


def check_crossings_top(graph):
    problems = []
    partition = graph.instances.get("u_lane_b")
    if partition is None or partition.cell != PARTITION_CELL:
        return [f"no instance u_lane_b of {PARTITION_CELL}"]
    for bit in range(CROSSINGS):
        pin = f"spare_out[{bit}]"
        clamp = graph.instances.get(f"u_clamp_spare.g_bit[{bit}].u_clamp_and")
        net = graph.net(partition, pin)
        if net is None:
            problems.append(f"u_lane_b/{pin} is open")
            continue
        if clamp is None:
            problems.append(f"no clamp u_clamp_spare.g_bit[{bit}].u_clamp_and")
            continue
        if graph.loads.get(net, []) != [(clamp, "A")]:
            problems.append(f"u_lane_b/{pin} loads {len(graph.loads.get(net, []))} pins, not {clamp.name}/A alone")
        source, inversions, _ = graph.trace_back(graph.net(clamp, "B"))
        if source != ("port", "b_isolate") or inversions % 2 != 1:
            problems.append(f"{clamp.name}/B comes from {describe(source)} through {inversions} inversions")
        output = graph.net(clamp, "Y")
        if output is not None and graph.loads.get(output):
            problems.append(f"{clamp.name}/Y drives {describe(graph.loads[output][0])}")
    for bit in range(CROSSINGS):
        pin = f"spare_in[{bit}]"
        net = graph.net(partition, pin)
        if net is None:
            problems.append(f"u_lane_b/{pin} is open")
            continue
        problem = single_tie(graph, net, (partition, pin))
        if problem:
            problems.append(f"u_lane_b/{pin} {problem}")
    return problems


# report

def run(args):
    settings = LEVELS[args.level]
    for path in [args.netlist, args.def_file] + ([args.partition_lef] if args.partition_lef else []):
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    lefs = kit_lefs()
    if args.level == "oeta_rmx":
        if not args.partition_lef:
            raise CheckError("the top needs --partition-lef for the pins and size of rmx_lane_b")
        lefs.append(args.partition_lef)
    sizes, classes, site = read_lef(lefs)
    if site is None:
        raise CheckError("no core site in the kit's LEFs")
    if args.level == "oeta_rmx" and PARTITION_CELL not in sizes:
        raise CheckError(f"{args.partition_lef} has no macro {PARTITION_CELL}")
    modules = netlist.read(args.netlist)
    if args.level not in modules:
        raise CheckError(f"{args.netlist} holds no module {args.level}")
    graph = Graph(modules[args.level], netlist.pin_directions(lefs), classes)
    layout = Layout(args.def_file)
    if layout.design != args.level:
        raise CheckError(f"{args.def_file} is a layout of {layout.design}, not {args.level}")
    unknown_masters = sorted({c[0] for c in layout.components.values() if c[0] not in sizes})
    if unknown_masters:
        raise CheckError(f"cells without a LEF in the DEF: {', '.join(unknown_masters[:5])}")

    groups, unknown, clocks = find_groups(settings, graph, layout)
    if not groups:
        raise CheckError("no spare group in the netlist or the DEF")
    results = []

    # groups and their cells
    cell_problems = check_cells(groups, unknown, graph, layout)
    by_clock = Counter(clocks[g] for g in groups)
    gaps = []
    for pattern, clock in settings["groups"]:
        numbers = sorted(group_number(g) for g in groups if clocks[g] == clock)
        missing = sorted(set(range(max(numbers) + 1)) - set(numbers)) if numbers else []
        if missing:
            gaps.append(f"{clock} groups {', '.join(str(n) for n in missing[:8])} missing")
        if not numbers:
            gaps.append(f"no {clock} group")
    results.append(("groups", not cell_problems and not gaps,
                    ", ".join(f"{count} on {clock}" for clock, count in sorted(by_clock.items()))
                    + f", each of {len(MEMBERS)} cells", gaps + cell_problems))

    # reach
    core = layout.core(site)
    blocked = [box_of(c, sizes) for c in layout.components.values() if classes.get(c[0]) == "BLOCK"]
    places = Places(core, blocked)
    positions = group_positions(groups, layout)
    (worst, worst_name, worst_group), count, beyond = largest_distance(layout, classes, positions)
    results.append(("reach", worst <= REACH, f"largest distance {worst:.1f} um (limit {REACH:.0f}) from {worst_name} "
                    f"to {worst_group}, {beyond} of {count} standard cells beyond the limit", []))

    # units
    units, unit_problems = unit_positions(settings, graph, layout, places)
    for problem in unit_problems:
        results.append((problem.split(":")[0], False, problem.split(": ", 1)[1], []))
    unit_lines = []
    for unit, patterns, clock in settings["units"]:
        if unit not in units:
            continue
        x, y, registers = units[unit]
        near = sorted((g for g, p in positions.items() if distance(p, (x, y)) <= REACH), key=group_number)
        if clock is None:
            passed = len(near) >= DENSE_GROUPS
            need = f"at least {DENSE_GROUPS}"
        else:
            wanted = [g for g in groups if clocks[g] == clock]
            passed = any(g in near for g in wanted)
            need = f"a {clock} group"
        results.append((f"unit {unit}", passed, f"{len(near)} groups within {REACH:.0f} um of {x:.1f} {y:.1f} "
                        f"({registers} registers), needs {need}", [" ".join(near)] if near else []))
        unit_lines.append((unit, x, y, near))

    # connections
    results.append(("tied inputs", None, "every combinational input and flop D on its group's tie net alone",
                    check_ties(groups, graph)))
    results.append(("unloaded outputs", None, "combinational outputs open, tie nets on their own group alone, flop outputs only on scan inputs",
                    check_outputs(groups, graph)))
    results.append(("scan enables", None, "every spare gate and flop SE on the scan_en tree",
                    check_scan_enable(groups, graph)))
    results.append(("clocks", None, "every spare flop on its gate and in a chain of its clock, every gate on its clock port",
                    check_clocks(groups, clocks, graph)))
    enable_problems, enable_sources = check_enables(settings, groups, clocks, graph)
    results.append(("gate enables", None, "every gate enabled by its domain's reset; " + "; ".join(
        enable_sources[c] for c in sorted(enable_sources)), enable_problems))

    # revision and crossings
    value = None
    if args.level == "oeta_rmx":
        problems, rows, value, paths = check_revision(graph, layout, sizes, site[0], args.revision)
        whole = sum(1 for _, driving, _ in rows if driving)
        results.append(("revision cells", None, f"{whole} of {REVISION_BITS} pairs driving their bit, byte 0x{value:02X} "
                        f"(expected 0x{args.revision:02X}), {len(paths)} bits reaching u_regs.read_data", problems))
        results.append(("spare crossings", None, f"u_lane_b spare_out[{CROSSINGS - 1}:0] clamped and open, "
                        f"spare_in[{CROSSINGS - 1}:0] tied low", check_crossings_top(graph)))
    else:
        results.append(("spare crossings", None, f"spare_out[{CROSSINGS - 1}:0] tied low, spare_in[{CROSSINGS - 1}:0] open",
                        check_crossings_partition(graph)))

    # summary
    domain = settings["domain"]
    columns = sorted(set(clocks.values()), key=lambda c: c != "clk")
    counts = Counter()
    area = 0.0
    for group, cells in groups.items():
        for member, name in cells.items():
            kind, master = MEMBERS[member]
            counts[(kind, clocks[group])] += 1
            width, height = sizes.get(master, (0.0, 0.0))
            area += width * height
    cells_total = sum(counts.values())
    print(f"spares {args.level}: {len(groups)} groups, {cells_total} cells, {area:.1f} um2")
    print("spares " + f"{'kind':<7}{'master':<22}" + "".join(f"{domain + ' ' + c:>16}" for c in columns))
    for kind, master, _ in GROUP_CELLS:
        print("spares " + f"{kind:<7}{master + RVT:<22}" + "".join(f"{counts[(kind, c)]:>16}" for c in columns))
    print("spares " + f"{'groups':<29}" + "".join(f"{by_clock[c]:>16}" for c in columns))
    for unit, x, y, near in unit_lines:
        print(f"spares unit {unit:<14} {x:7.1f} {y:7.1f}  {len(near)} groups")
    if value is not None:
        print(f"spares revision 0x{value:02X}")

    failed = 0
    for name, passed, figure, problems in results:
        passed = not problems if passed is None else passed
        failed += not passed
        faults = f"{len(problems)} faults; " if not passed and problems and len(problems) > 1 else ""
        print(f"spares {'PASS' if passed else 'FAIL'}  {name}: {faults}{figure}")
        if not passed:
            for line in problems[:12]:
                print(f"spares        {line}")
            if len(problems) > 12:
                print(f"spares        and {len(problems) - 12} more")
    print(f"spares {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def parse_arguments(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition-lef", help="abstract of rmx_lane_b, needed at the top")
    parser.add_argument("--revision", type=lambda text: int(text, 0), default=0x01)
    return parser.parse_args(argv)


def main():
    try:
        return run(parse_arguments())
    except (CheckError, netlist.NetlistError, OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"spares FAIL  the check could not run: {error}")
        print("spares 0 passed, 1 failed")
        return 2


if __name__ == "__main__":
    sys.exit(main())
