#!/usr/bin/env python3
"""Checks a level's spare groups, revision cells and spare crossings on its netlist and DEF."""
import argparse
import csv
import fnmatch
import glob
import gzip
import os
import re
import sys
from collections import Counter, deque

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
TIE_HIGH = re.compile(r"^TIEHI\w*_ASAP7_75t_(R|L|SL)$")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
USED_COLUMNS = ["instance", "kind", "group", "role", "distance_um"]
TABLE_KINDS = {"gate": "icg"}
CONE_INPUTS = 18
CONE_DEPTH = 64
CONE_NETS = 20000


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


def check_ties(groups, graph, used=frozenset()):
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
            if instance is None or kind not in COMBINATIONAL_KINDS | {"flop"} or name in used:
                continue
            pins = ["D"] if kind == "flop" else [p for p, d in graph.directions[instance.cell].items() if d == "input"]
            for pin in pins:
                if graph.net(instance, pin) != low:
                    problems.append(f"{name}/{pin} is on {graph.net(instance, pin) or 'nothing'}, not {low}")
    return problems


def check_outputs(groups, graph, used=frozenset()):
    problems = []
    for group, cells in sorted(groups.items()):
        tie = graph.instances.get(cells.get("tie"))
        low = graph.net(tie, "L") if tie else None
        for instance, pin in graph.loads.get(low, []) if low and cells.get("tie") not in used else []:
            if instance is None or not instance.name.startswith(group + "_"):
                problems.append(f"{low} loads {describe((instance, pin)) if instance else 'port ' + pin}")
        for member, name in sorted(cells.items()):
            kind = MEMBERS[member][0]
            instance = graph.instances.get(name)
            if instance is None or name in used:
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


def check_enables(settings, groups, clocks, graph, used=frozenset()):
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
        if gate is None or cell_name is None or gate.name in used:
            continue
        source, inversions, _ = graph.trace_back(graph.net(gate, "ENA"), stop=(cell_name,))
        instance, pin = source
        if not (isinstance(instance, netlist.Instance) and instance.name == cell_name and pin == "Y") or inversions % 2:
            problems.append(f"{gate.name}/ENA comes from {describe(source)} through {inversions} inversions, "
                            f"not from {cell_name}/Y")
    return problems, sources


# used spares

def read_used(path):
    """Rows of a metal change's table of used spares, by instance."""
    if not os.path.isfile(path):
        raise CheckError(f"missing used-spare table {path}")
    rows, duplicates = {}, []
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines or lines[0] != USED_COLUMNS:
        raise CheckError(f"{path}: header is not {','.join(USED_COLUMNS)}")
    for number, fields in enumerate(lines[1:], start=2):
        if not fields:
            continue
        if len(fields) != len(USED_COLUMNS):
            raise CheckError(f"{path} line {number}: {len(fields)} fields, not {len(USED_COLUMNS)}")
        row = dict(zip(USED_COLUMNS, (field.strip() for field in fields)))
        if not row["instance"] or not row["kind"] or not row["group"]:
            raise CheckError(f"{path} line {number}: empty instance, kind or group")
        row["distance_um"] = float(row["distance_um"])
        if row["instance"] in rows:
            duplicates.append(row["instance"])
        rows[row["instance"]] = row
    return rows, duplicates


def spare_members(groups):
    return {name: (group, member) for group, cells in groups.items() for member, name in cells.items()}


def table_kind(member):
    kind = MEMBERS[member][0]
    return TABLE_KINDS.get(kind, kind)


def check_used_cells(used, duplicates, groups, graph, layout, start):
    members = spare_members(groups)
    problems = [f"{name} listed twice" for name in duplicates]
    for name, row in sorted(used.items()):
        if name not in members:
            problems.append(f"{name} is not a spare cell of {graph.module.name}")
            continue
        group, member = members[name]
        if row["group"] != group:
            problems.append(f"{name} is listed in group {row['group']}, not {group}")
        if row["kind"] != table_kind(member):
            problems.append(f"{name} is listed as {row['kind']}, not {table_kind(member)}")
        if name not in graph.instances:
            problems.append(f"{name} not in the netlist")
        component = layout.components.get(name)
        if component is None or component[1] == "UNPLACED":
            problems.append(f"{name} not placed in the DEF")
            continue
        if start is None:
            continue
        before = start.components.get(name)
        if before is None:
            problems.append(f"{name} not in the start DEF")
        elif before[0] != component[0] or abs(before[2] - component[2]) > 1e-6 \
                or abs(before[3] - component[3]) > 1e-6 or before[4] != component[4]:
            problems.append(f"{name} is {component[0]} at {component[2]:.3f} {component[3]:.3f} {component[4]}, "
                            f"started as {before[0]} at {before[2]:.3f} {before[3]:.3f} {before[4]}")
    return problems


def check_used_pins(used, groups, graph):
    members = spare_members(groups)
    problems = []
    for name in sorted(used):
        instance = graph.instances.get(name)
        if instance is None or name not in members:
            continue
        directions = graph.directions[instance.cell]
        for pin in sorted(p for p, d in directions.items() if d == "input"):
            bits = instance.pins.get(pin)
            if not bits:
                problems.append(f"{name}/{pin} is open")
            elif bits[0].startswith("1'b"):
                problems.append(f"{name}/{pin} is on the constant {bits[0]}, not on a cell")
            else:
                sources = graph.drivers.get(graph.nets.find(bits[0]), [])
                if len(sources) != 1:
                    problems.append(f"{name}/{pin} is on {graph.nets.find(bits[0])} with {len(sources)} drivers")
        kind = MEMBERS[members[name][1]][0]
        for pin in (p for p, d in directions.items() if d == "output"):
            net = graph.net(instance, pin)
            if net is None:
                problems.append(f"{name}/{pin} is open")
            elif len(graph.drivers.get(net, [])) != 1:
                problems.append(f"{name}/{pin} shares {net} with {len(graph.drivers.get(net, [])) - 1} other drivers")
            elif kind != "flop" and not graph.loads.get(net):
                problems.append(f"{name}/{pin} drives {net}, which loads nothing")
    return problems


def chain_and_loads(graph, net, depth=0):
    """Scan successors (flop SI or scan-out port) and other loads of a flop output, through buffers."""
    following, others = [], []
    if net is None or depth > 32:
        return following, others
    for instance, pin in graph.loads.get(net, []):
        if instance is None:
            (following if pin.startswith("scan_out") else others).append(f"port {pin}")
        elif REGISTER.match(instance.cell) and pin == "SI":
            following.append(f"{instance.name}/SI")
        elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
            more, rest = chain_and_loads(graph, graph.net(instance, "Y"), depth + 1)
            following += more
            others += rest
        else:
            others.append(describe((instance, pin)))
    return following, others


def check_used_flops(used, groups, graph):
    problems, lines = [], []
    for group, cells in sorted(groups.items(), key=lambda item: group_number(item[0])):
        for member in ("flop_0", "flop_1"):
            name = cells.get(member)
            flop = graph.instances.get(name)
            if name not in used or flop is None:
                continue
            if cells.get("gate") not in used:
                problems.append(f"{name} is used behind {cells.get('gate')}, which is not, so it loads only at reset")
            source, _, _ = graph.trace_back(graph.net(flop, "SI"))
            instance, pin = source
            from_flop = isinstance(instance, netlist.Instance) and REGISTER.match(instance.cell) and pin in ("Q", "QN")
            from_chain = from_flop or (instance == "port" and pin.startswith("scan_in"))
            if not from_chain:
                problems.append(f"{name}/SI comes from {describe(source)}, not from a scan flop or scan input")
            following, others = chain_and_loads(graph, graph.net(flop, "QN"))
            if not following:
                problems.append(f"{name}/QN reaches no scan input or scan output")
            if not others:
                problems.append(f"{name}/QN loads only the chain")
            lines.append(f"{name} shifts from {describe(source)} into {', '.join(following) or 'nothing'}")
    return problems, lines


class Functions:
    """Output functions of the kit's cells, read from its slow libraries when first needed."""

    def __init__(self):
        self.text = {}
        self.flavors = set()
        self.compiled = {}

    def load(self, flavor):
        folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
        paths = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavor}VT_SS_nldm_*.lib*")))
        if not paths:
            raise CheckError(f"no {flavor}VT libraries under {folder}")
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                library = handle.read()
            starts = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", library))
            for index, cell in enumerate(starts):
                body = library[cell.end():starts[index + 1].start() if index + 1 < len(starts) else len(library)]
                pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
                for number, pin in enumerate(pins):
                    chunk = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk)
                    if re.search(r"\bdirection\s*:\s*output", chunk) and function:
                        self.text[(cell.group(1), pin.group(1))] = function.group(1)
        self.flavors.add(flavor)

    def get(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            flavor = FLAVOR.search(cell)
            if flavor is None:
                raise CheckError(f"no library flavor for {cell}")
            if flavor.group(1) not in self.flavors:
                self.load(flavor.group(1))
            text = self.text.get(key)
            if text is None or not re.fullmatch(r"[\w\s()!*+^&|]+", text) or re.search(r"(?<![\w])\d", text):
                raise CheckError(f"no usable function for {cell}/{pin} in the kit's libraries")
            expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
            expression = re.sub(r"[A-Za-z_]\w*", lambda found: f"v[{found.group(0)!r}]", expression)
            self.compiled[key] = compile(expression.strip(), f"{cell}/{pin}", "eval")
        return self.compiled[key]


def reset_values(settings, graph, clock):
    """Nets that carry a clock domain's reset, with their value while it is asserted."""
    values = {}
    cell = graph.instances.get(settings["enables"][clock])
    if cell is None:
        return values
    for net, inversions in graph.forward(graph.net(cell, "Y")).items() if graph.net(cell, "Y") else []:
        values[net] = 1 - inversions % 2
    (instance, pin), _, _ = graph.trace_back(graph.net(cell, "A"))
    reset = settings["resets"][clock]
    if isinstance(reset, str):
        if instance == "port" and pin == reset:
            start = graph.port_net(pin)
            for net, steps in graph.forward(start).items():
                values.setdefault(net, 1 - steps % 2)
    elif isinstance(instance, netlist.Instance) and reset[1].match(instance.name):
        start = graph.net(instance, pin)
        asserted = 0 if pin == "QN" else 1
        for net, steps in graph.forward(start).items() if start else []:
            values.setdefault(net, asserted ^ steps % 2)
    return values


class Cone:
    """The logic in front of a net, cut at registers, ports, macros and the reset."""

    def __init__(self, graph, functions, root, resets):
        self.graph = graph
        self.functions = functions
        self.root = root
        self.resets = resets
        self.levels = {root: 0}
        self.parents = {}
        self.complete = True
        queue = deque([root])
        while queue:
            net = queue.popleft()
            node = self.node(net)
            if node[0] != "cell":
                continue
            if self.levels[net] >= CONE_DEPTH or len(self.levels) > CONE_NETS:
                self.complete = False
                continue
            for pin, source in self.inputs(node[1]):
                if source[0] == "net" and source[1] not in self.levels:
                    self.levels[source[1]] = self.levels[net] + 1
                    self.parents[source[1]] = (net, node[1], pin)
                    queue.append(source[1])

    def node(self, net):
        if net in self.resets:
            return ("reset", self.resets[net])
        sources = self.graph.drivers.get(net, [])
        if len(sources) != 1 or sources[0][0] is None:
            return ("free",)
        instance, pin = sources[0]
        if TIE_LOW.match(instance.cell):
            return ("constant", 0)
        if TIE_HIGH.match(instance.cell):
            return ("constant", 1)
        if SEQUENTIAL.match(instance.cell) or self.graph.classes.get(instance.cell) != "CORE":
            return ("free",)
        return ("cell", instance, pin)

    def inputs(self, instance):
        found = []
        for pin, direction in sorted(self.graph.directions[instance.cell].items()):
            if direction != "input":
                continue
            bits = instance.pins.get(pin)
            if not bits:
                found.append((pin, ("open", f"{instance.name}/{pin}")))
            elif bits[0].startswith("1'b"):
                found.append((pin, ("constant", int(bits[0][-1] == "1"))))
            else:
                found.append((pin, ("net", self.graph.nets.find(bits[0]))))
        return found

    def resets_reached(self):
        return sorted((self.levels[net], net) for net in self.levels if net in self.resets)

    def evaluate(self, depth):
        """The root's function with the reset asserted, cells up to depth expanded, and every other input free.
        Returns the value, the mask, the free inputs, and whether any cell was left unexpanded."""
        free, cut = [], [False]

        def leaf(key):
            if key not in free:
                free.append(key)
            return ("free", free.index(key))

        plan, visiting = {}, set()

        def walk(net):
            if net in plan:
                return
            node = self.node(net)
            if node[0] == "cell" and self.levels.get(net, depth) >= depth:
                cut[0] = True
                plan[net] = leaf(net)
                return
            if node[0] != "cell":
                plan[net] = ("value", node[1]) if node[0] in ("reset", "constant") else leaf(net)
                return
            if net in visiting:
                raise CheckError(f"combinational loop through {net}")
            visiting.add(net)
            pins = []
            for pin, source in self.inputs(node[1]):
                if source[0] == "net":
                    walk(source[1])
                    pins.append((pin, source[1]))
                elif source[0] == "constant":
                    pins.append((pin, ("value", source[1])))
                else:
                    pins.append((pin, leaf(source[1])))
            visiting.discard(net)
            plan[net] = ("cell", node[1], node[2], pins)

        walk(self.root)
        if len(free) > CONE_INPUTS:
            return None, None, free, cut[0]
        width = 1 << len(free)
        mask = (1 << width) - 1
        tables = []
        for index in range(len(free)):
            table = 0
            for row in range(width):
                if (row >> index) & 1:
                    table |= 1 << row
            tables.append(table)
        values = {}

        def value(item):
            if isinstance(item, tuple):
                if item[0] == "free":
                    return tables[item[1]]
                return mask if item[1] else 0
            if item not in values:
                entry = plan[item]
                if entry[0] != "cell":
                    values[item] = value(entry)
                else:
                    _, instance, pin, pins = entry
                    code = self.functions.get(instance.cell, pin)
                    values[item] = eval(code, {}, {"v": {name: value(source) for name, source in pins}}) & mask
            return values[item]

        return value(self.root), mask, free, cut[0]

    def forced(self):
        """Walks the shortest path from the reset to the root, each cell with its other inputs free."""
        reached = self.resets_reached()
        net = reached[0][1]
        level = self.resets[net]
        steps = [net]
        while net != self.root:
            parent, instance, pin = self.parents[net]
            others = self.inputs(instance)
            free = [name for name, source in others if source != ("net", net)]
            width = 1 << len(free)
            mask = (1 << width) - 1
            inputs = {}
            for name, source in others:
                if name in free:
                    index = free.index(name)
                    inputs[name] = sum(1 << row for row in range(width) if (row >> index) & 1)
                else:
                    inputs[name] = mask if level else 0
            output = eval(self.functions.get(instance.cell, self.node(parent)[2]), {}, {"v": inputs}) & mask
            steps.append(f"{instance.name}/{pin}")
            if output not in (0, mask):
                return None, " > ".join(steps) + " (not forced there)"
            level = int(output == mask)
            net = parent
        return level, " > ".join(steps)


def check_used_gates(settings, used, groups, clocks, graph):
    problems, lines, count = [], [], 0
    functions = Functions()
    for group, cells in sorted(groups.items(), key=lambda item: group_number(item[0])):
        gate = graph.instances.get(cells.get("gate"))
        if gate is None or gate.name not in used:
            continue
        count += 1
        resets = reset_values(settings, graph, clocks[group])
        enable = graph.net(gate, "ENA")
        unused = [cells[m] for m in ("flop_0", "flop_1") if cells.get(m) and cells[m] not in used]
        behind = f"; gates the unused {', '.join(unused)}" if unused else ""
        if not resets:
            problems.append(f"{gate.name}: no reset net found from {settings['enables'][clocks[group]]}")
            continue
        if enable is None:
            problems.append(f"{gate.name}/ENA is open")
            continue
        cone = Cone(graph, functions, enable, resets)
        reached = cone.resets_reached()
        if not reached:
            extent = f"{len(cone.levels)} nets" + ("" if cone.complete else ", cut at the search limit")
            problems.append(f"{gate.name}/ENA: the reset is not in its fan-in ({extent})")
            continue
        _, instance, pin = cone.parents.get(reached[0][1], (None, None, None))
        entry = f"{instance.name}/{pin}" if instance else "its pin"
        proof, example = None, None
        for depth in range(1, CONE_DEPTH + 1):
            value, mask, free, cut = cone.evaluate(depth)
            if value is None:
                break
            if value == mask:
                proof = f"evaluated over {len(free)} inputs, {depth} cells deep"
                break
            row = next(r for r in range(mask.bit_length()) if not (value >> r) & 1)
            values = [f"{net}={(row >> i) & 1}" for i, net in enumerate(free)]
            shown = ", ".join(values[:8]) + (f" and {len(values) - 8} more" if len(values) > 8 else "")
            example = (f" when {shown}" if values else "", depth, cut)
            if not cut:
                break
        if proof:
            lines.append(f"{gate.name}/ENA is 1 whenever the reset is ({proof}), reset at {entry}{behind}")
            continue
        if example and not example[2]:
            problems.append(f"{gate.name}/ENA is 0 with the reset asserted{example[0]}, over its whole cone "
                            "to registers and ports")
            continue

        # too wide to evaluate: the reset must force the enable along one path
        level, path = cone.forced()
        if level == 1:
            lines.append(f"{gate.name}/ENA is forced to 1 by the reset along {path}, shown structurally because "
                         f"its cone has more than {CONE_INPUTS} inputs{behind}")
            continue
        cut_text = f", cut {example[1]} cells deep it is 0{example[0]}" if example else ""
        along = f"the reset forces it to 0 along {path}" if level == 0 else f"the reset does not force it along {path}"
        problems.append(f"{gate.name}/ENA is not shown to be 1 whenever the reset is: its cone has more than "
                        f"{CONE_INPUTS} inputs{cut_text}, and {along}")
    return problems, lines, count


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def used_listing(used, groups):
    members = spare_members(groups)
    order = {kind: index for index, (kind, _, _) in enumerate(GROUP_CELLS)}
    rows = []
    for name, row in used.items():
        group, member = members.get(name, (row["group"], None))
        kind = MEMBERS[member][0] if member else row["kind"]
        number = group_number(group) if re.search(r"_\d+$", group) else -1
        rows.append((number, group, order.get(kind, len(order)), name, row))
    return [(group, row["kind"], name, row["role"]) for _, group, _, name, row in sorted(rows)]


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
    for path in [args.netlist, args.def_file] + ([args.partition_lef] if args.partition_lef else []) \
            + ([args.start_def] if args.start_def else []):
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    used, duplicates = read_used(args.used) if args.used else ({}, [])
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

    start = None
    if args.start_def:
        start = Layout(args.start_def)
        if start.design != args.level:
            raise CheckError(f"{args.start_def} is a layout of {start.design}, not {args.level}")

    groups, unknown, clocks = find_groups(settings, graph, layout)
    if not groups:
        raise CheckError("no spare group in the netlist or the DEF")
    results = []
    exempt = frozenset(used)
    aside = f", the {len(used)} used spares aside" if args.used else ""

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
    results.append(("tied inputs", None, "every combinational input and flop D on its group's tie net alone" + aside,
                    check_ties(groups, graph, exempt)))
    results.append(("unloaded outputs", None, "combinational outputs open, tie nets on their own group alone, flop outputs only on scan inputs"
                    + aside, check_outputs(groups, graph, exempt)))
    results.append(("scan enables", None, "every spare gate and flop SE on the scan_en tree",
                    check_scan_enable(groups, graph)))
    results.append(("clocks", None, "every spare flop on its gate and in a chain of its clock, every gate on its clock port",
                    check_clocks(groups, clocks, graph)))
    enable_problems, enable_sources = check_enables(settings, groups, clocks, graph, exempt)
    results.append(("gate enables", None, f"every {'unused ' if args.used else ''}gate enabled by its domain's reset; "
                    + "; ".join(enable_sources[c] for c in sorted(enable_sources)), enable_problems))

    # used spares
    if args.used:
        members = spare_members(groups)
        touched = {members[name][0] for name in used if name in members}
        placed = f", each where {args.start_def} placed it" if start else ", each placed"
        results.append(("used spares", None, f"{len(used)} listed in {args.used}, in {plural(len(touched), 'group')}"
                        f"{placed}", check_used_cells(used, duplicates, groups, graph, layout, start)))
        results.append(("used connections", None, "every input of a used spare driven by one cell or port, "
                        "every used gate's output loaded", check_used_pins(used, groups, graph)))

        flop_problems, flop_lines = check_used_flops(used, groups, graph)
        figure = "no used flop"
        if flop_lines:
            figure = "; ".join([f"{plural(len(flop_lines), 'used flop')}, each behind its group's used gate, "
                                "SI from the chain, QN on to the chain and to a load of its own"] + flop_lines)
        results.append(("used flops", None, figure, flop_problems))

        gate_problems, gate_lines, gate_count = check_used_gates(settings, used, groups, clocks, graph)
        figure = "no used clock gate"
        if gate_count:
            figure = "; ".join([f"{plural(gate_count, 'used clock gate')}, each enabled whenever its domain's "
                                "reset is asserted"] + gate_lines)
        results.append(("used gate enables", None, figure, gate_problems))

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
    members = spare_members(groups)
    used_kinds = Counter(MEMBERS[members[n][1]][0] for n in used if n in members)
    used_groups = {members[n][0] for n in used if n in members}
    extra = (lambda used_count, total: f"{used_count:>8}{total - used_count:>8}") if args.used else (lambda *_: "")
    print(f"spares {args.level}: {len(groups)} groups, {cells_total} cells, {area:.1f} um2")
    print("spares " + f"{'kind':<7}{'master':<22}" + "".join(f"{domain + ' ' + c:>16}" for c in columns)
          + (f"{'used':>8}{'left':>8}" if args.used else ""))
    for kind, master, _ in GROUP_CELLS:
        print("spares " + f"{kind:<7}{master + RVT:<22}" + "".join(f"{counts[(kind, c)]:>16}" for c in columns)
              + extra(used_kinds[kind], sum(counts[(kind, c)] for c in columns)))
    print("spares " + f"{'groups':<29}" + "".join(f"{by_clock[c]:>16}" for c in columns)
          + extra(len(used_groups), len(groups)))
    if args.used:
        for group, kind, name, role in used_listing(used, groups):
            print(f"spares used {group:<16} {kind:<6} {name:<26} {role}")
        print(f"spares used {sum(used_kinds.values())} of {cells_total} cells in {len(used_groups)} of {len(groups)} "
              f"groups, {cells_total - sum(used_kinds.values())} left")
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
    parser.add_argument("--revision", type=lambda text: int(text, 0), default=0x02)
    parser.add_argument("--used", help="table of the spares that a metal change used")
    parser.add_argument("--start-def", help="layout that the change started from, for the used spares' places")
    arguments = parser.parse_args(argv)
    if arguments.start_def and not arguments.used:
        parser.error("--start-def needs --used")
    return arguments


def main():
    try:
        return run(parse_arguments())
    except (CheckError, netlist.NetlistError, csv.Error, OSError, ValueError, KeyError, IndexError,
            AttributeError) as error:
        print(f"spares FAIL  the check could not run: {error}")
        print("spares 0 passed, 1 failed")
        return 2


if __name__ == "__main__":
    sys.exit(main())
