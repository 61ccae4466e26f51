#!/usr/bin/env python3
"""Plans release 1.4's metal-only change of one level on its routed netlist and DEF.

Finds the nets that the change joins, takes spare cells from the nearest
groups of the level's clk domain, and writes the connections as Tcl for the
ECO stage, with the spares used and a summary.
"""
import argparse
import csv
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist  # noqa: E402

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEAF_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|TIE|fakeram|rmx_lane_b)")
BUFFERS = re.compile(r"^(BUF|HB)")
REACH_UM = 30.0


class PlanError(Exception):
    pass


# cell functions from the slow libraries
def cell_functions():
    functions = {}
    paths = glob.glob(os.path.join(KIT, "lib", "NLDM", "asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*"))
    if not paths:
        raise PlanError("no cell libraries under " + KIT)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body):
                chunk = body[pin.end():pin.end() + 4000]
                following = re.search(r'\bpin\s*\(', chunk)
                chunk = chunk[:following.start()] if following else chunk
                if re.search(r"direction\s*:\s*output", chunk):
                    function = re.search(r'\bfunction\s*:\s*"([^"]+)"', chunk)
                    if function:
                        pins[pin.group(1)] = function.group(1)
            if pins:
                functions[match.group(1)] = pins
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def read_locations(def_path):
    with open(def_path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = int(found.group(1)) if found else 1000
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise PlanError(def_path + ": no components")
    locations = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section.group(1)):
        locations[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return locations


def truth_tables(count):
    width = 1 << count
    tables = []
    for index in range(count):
        value = 0
        for row in range(width):
            if (row >> index) & 1:
                value |= 1 << row
        tables.append(value)
    return tables, (1 << width) - 1


class Design:
    def __init__(self, netlist_path, def_path, lefs):
        modules = netlist.read(netlist_path)
        self.module = max(modules.values(), key=lambda module: len(module.instances))
        self.directions = netlist.pin_directions(lefs)
        self.nets, self.drivers, self.loads, unknown = netlist.connectivity(self.module, self.directions)
        if unknown:
            raise PlanError("cells without a LEF: " + " ".join(sorted(unknown)))
        self.instances = {instance.name: instance for instance in self.module.instances}
        self.functions = cell_functions()
        self.compiled = {}
        self.locations = read_locations(def_path)

    def net_of(self, instance, pin):
        inst = self.instances.get(instance)
        if inst is None:
            raise PlanError(f"no cell {instance}")
        if pin not in inst.pins:
            raise PlanError(f"{instance} has no pin {pin}")
        return self.nets.find(inst.pins[pin][0])

    def register(self, prefix):
        names = [name for name in self.instances if name.startswith(prefix + "$") or name == prefix]
        if len(names) != 1:
            raise PlanError(f"{len(names)} registers named {prefix}")
        return names[0]

    def register_output(self, prefix):
        return self.net_of(self.register(prefix), "QN")

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            raise PlanError(f"net {net} has {len(found)} drivers")
        return found[0]

    def is_leaf(self, net):
        instance, pin = self.driver(net)
        return instance is None or LEAF_CELLS.match(instance.cell) is not None

    def inputs(self, net):
        instance, pin = self.driver(net)
        return {name: self.nets.find(bits[0]) for name, bits in instance.pins.items()
                if self.directions[instance.cell].get(name) == "input"}

    def through_buffers(self, net):
        while not self.is_leaf(net) and BUFFERS.match(self.driver(net)[0].cell):
            net = self.inputs(net)["A"]
        return net

    def cone(self, roots, limit):
        seen, stack = [], list(roots)
        found = set()
        while stack and len(found) < limit:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            seen.append(net)
            if not self.is_leaf(net):
                stack.extend(self.inputs(net).values())
        return seen

    def fanout(self, nets, levels):
        """Outputs of the gates up to levels deep from nets."""
        found, frontier = [], list(nets)
        for _ in range(levels):
            following = []
            for net in frontier:
                for instance, pin in self.loads.get(net, []):
                    if instance is None or LEAF_CELLS.match(instance.cell):
                        continue
                    for name, bits in instance.pins.items():
                        if self.directions[instance.cell].get(name) == "output":
                            following.append(self.nets.find(bits[0]))
            found.extend(following)
            frontier = following
        return found

    def support(self, net, limit):
        leaves = set()
        for current in self.cone([net], limit + 1):
            if self.is_leaf(current):
                leaves.add(current)
        return leaves

    def evaluate(self, net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        if self.is_leaf(net):
            raise PlanError(f"register output {net} has no value")
        instance, pin = self.driver(net)
        key = (instance.cell, pin)
        if key not in self.compiled:
            function = self.functions.get(instance.cell, {}).get(pin)
            if function is None:
                raise PlanError(f"no function for {instance.cell}.{pin}")
            self.compiled[key] = compile(python_expression(function).strip(), instance.cell, "eval")
        inputs = {name: self.evaluate(other, values, memo) for name, other in self.inputs(net).items()}
        memo[net] = eval(self.compiled[key], {}, {"v": inputs})
        return memo[net]

    def function(self, net, leaves):
        tables, mask = truth_tables(len(leaves))
        return self.evaluate(net, dict(zip(leaves, tables)), {}) & mask

    def find(self, roots, leaves, target, limit=3000):
        """Nets in the cones of roots that are target of the leaves, or its complement (value True)."""
        tables, mask = truth_tables(len(leaves))
        wanted = target(tables) & mask
        leaf_set = set(leaves)
        found = {}
        for net in self.cone(roots, limit):
            if net in leaf_set or self.is_leaf(net):
                continue
            support = self.support(net, 300)
            if not support or not support <= leaf_set:
                continue
            value = self.evaluate(net, dict(zip(leaves, tables)), {}) & mask
            if value == wanted:
                found[net] = False
            elif value == wanted ^ mask:
                found[net] = True
        return found

    def location(self, instance):
        if instance not in self.locations:
            raise PlanError(f"{instance} is not in the DEF")
        return self.locations[instance]


def pick(found, what):
    if not found:
        raise PlanError(f"no net for {what}")
    return sorted(found.items(), key=lambda item: (item[1], item[0]))[0]


class Builder:
    """Logic from spare cells of one domain; a literal is a net, or its complement."""

    def __init__(self, design, spares, prefix):
        self.design = design
        self.spares = spares
        self.prefix = prefix
        self.used = {}
        self.edits = []
        self.count = 0
        self.complements = {}

    def note(self, text):
        self.edits.append("# " + text)

    def complement(self, net):
        if net in self.complements:
            return self.complements[net]
        for instance, pin in self.design.loads.get(net, []):
            if instance is not None and instance.cell.startswith("INV"):
                return self.design.nets.find(instance.pins["Y"][0])
        if not self.design.is_leaf(net):
            instance, pin = self.design.driver(net)
            if instance.cell.startswith("INV"):
                return self.design.inputs(net)["A"]
        return None

    def spare(self, kind, anchor, role, within=None):
        best = None
        for name, (x, y, group) in self.spares.get(kind, {}).items():
            if name in self.used:
                continue
            distance = abs(x - anchor[0]) + abs(y - anchor[1])
            if best is None or distance < best[0]:
                best = (distance, name, group)
        if best is None:
            raise PlanError(f"no spare {kind} left")
        if within is not None and best[0] > within:
            raise PlanError(f"nearest spare {kind} is {best[0]:.1f} um from {role}")
        self.used[best[1]] = {"kind": kind, "group": best[2], "role": role, "distance": best[0]}
        self.edits.append(f"eco_use {best[1]}")
        return best[1]

    def gate(self, kind, pins, anchor, role):
        cell = self.spare(kind, anchor, role)
        for pin, net in pins.items():
            self.edits.append(f"eco_connect {cell} {pin} {{{net}}}")
        self.count += 1
        out = f"eco_{self.prefix}_{self.count}"
        self.edits.append(f"eco_connect {cell} Y {out}")
        return out

    def literal(self, net, inverted, anchor, role):
        if not inverted:
            return net
        other = self.complement(net)
        if other is None:
            other = self.gate("inv", {"A": net}, anchor, role)
            self.complements[net] = other
        return other

    def move_load(self, instance, pin, net):
        self.edits.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")


def spare_cells(design, prefix):
    spares = {}
    for name, (x, y) in design.locations.items():
        found = re.match(r"^(" + re.escape(prefix) + r"_\d+)_([a-z0-9]+)_(\d+)$", name)
        if found:
            spares.setdefault(found.group(2), {})[name] = (x, y, found.group(1))
    if not spares:
        raise PlanError(f"no spare cells named {prefix}_*")
    return spares


# transport error indicator of one lane
def plan_indicator(design, builder, lane):
    ingest = f"{lane}.u_ingest"
    error_1 = design.register(f"{ingest}.error_1")
    packet_bad = design.register(f"{ingest}.packet_bad")
    error_d = design.net_of(error_1, "D")
    packet_d = design.net_of(packet_bad, "D")
    anchor = design.location(error_1)
    builder.note(f"{lane}: transport error indicator")

    # the framing error that both registers load: error_1's D itself, gated by
    # the lane reset, or an input of its driver ahead of the reset
    packet_cone = set(design.cone([packet_d], 200))
    candidates = [error_d] + sorted(design.inputs(error_d).values())
    shared = [net for net in candidates if net in packet_cone]
    if not shared:
        raise PlanError(f"{lane}: no framing-error net shared by error_1 and packet_bad")
    framing = shared[0]
    reset = design.register_output(f"{lane}.rst_entry")
    beats = [design.register_output(f"{ingest}.beat_index[{i}]") for i in range(4)]
    indicator = design.register_output(f"{lane}.rx_data_entry[15]")

    # first beat: beat index 0, from the index registers' QN
    first, first_inverted = pick(design.find([packet_d, error_d] + design.fanout(beats, 3), beats,
                                             lambda t: t[0] & t[1] & t[2] & t[3]), f"{lane} first beat")

    if framing == error_d:
        # D = framing error and not reset: OR in the indicator and not reset.
        # The reset term is the driver's input that reads no packet data;
        # ingest is also held in reset through the lane's memory test, so the
        # lane reset register alone is not the term
        data = set(beats) | {indicator, reset}
        terms = {pin: net for pin, net in design.inputs(error_d).items()
                 if not (design.support(net, 3000) & (data - {reset}))
                 and not any(name.startswith(f"{lane}.rx_") for name in
                             (design.driver(leaf)[0].name for leaf in design.support(net, 3000)
                              if design.driver(leaf)[0] is not None))}
        if len(terms) != 1:
            raise PlanError(f"{lane}: no single reset term at error_1's driver")
        (term_pin, not_reset), = terms.items()
        tables, mask = truth_tables(len(design.inputs(error_d)))
        order = sorted(design.inputs(error_d).items())
        values = {net: table for (pin, net), table in zip(order, tables)}
        value = design.evaluate(error_d, values, {}) & mask
        term_table = values[not_reset]
        if value & ~term_table & mask == 0:
            not_reset_inverted = False
        elif value & term_table & mask == 0:
            not_reset_inverted = True
        else:
            raise PlanError(f"{lane}: {not_reset} does not hold error_1's D at 0")
        indicator_n = builder.gate("nand3", {
            "A": builder.literal(first, first_inverted, anchor, f"{lane} first beat from its complement"),
            "B": builder.literal(indicator, True, anchor, f"{lane} indicator from its register's QN"),
            "C": builder.literal(not_reset, not_reset_inverted, anchor, f"{lane} not in reset from the reset")},
            anchor, f"{lane} no indicator on the first beat out of reset")
        framing_n = builder.literal(framing, True, anchor, f"{lane} framing error inverted")
        joined = builder.gate("nand2", {"A": framing_n, "B": indicator_n}, anchor,
                              f"{lane} framing error or indicator")
        kind = f"framing error gated by the reset term {not_reset}"
    else:
        others = [net for net in design.inputs(error_d).values() if net != framing]
        if len(others) != 1:
            raise PlanError(f"{lane}: error_1's driver is not a two-input gate")
        tables, mask = truth_tables(2)
        value = design.evaluate(error_d, {framing: tables[0], others[0]: tables[1]}, {}) & mask
        # rows are framing + 2 * other; the reset holds D at 0 for one value of
        # the other input, and for the other value D must follow the net
        rows = {other: [(value >> (2 * other + level)) & 1 for level in (0, 1)] for other in (0, 1)}
        reset_values = [other for other in (0, 1) if rows[other] == [0, 0]]
        if len(reset_values) != 1:
            raise PlanError(f"{lane}: error_1's driver is not gated by one reset value")
        follows = rows[1 - reset_values[0]]
        if follows not in ([0, 1], [1, 0]):
            raise PlanError(f"{lane}: error_1's D does not follow {framing}")
        complemented = follows == [1, 0]
        indicator_n = builder.gate("nand2", {
            "A": builder.literal(first, first_inverted, anchor, f"{lane} first beat from its complement"),
            "B": builder.literal(indicator, True, anchor, f"{lane} indicator from its register's QN")},
            anchor, f"{lane} no indicator on the first beat")
        if complemented:
            joined_n = builder.gate("nand2", {"A": framing, "B": indicator_n}, anchor,
                                    f"{lane} framing error or indicator")
            joined = builder.gate("inv", {"A": joined_n}, anchor, f"{lane} neither framing error nor indicator")
            kind = "complement of the framing error"
        else:
            framing_n = builder.literal(framing, True, anchor, f"{lane} framing error inverted")
            joined = builder.gate("nand2", {"A": framing_n, "B": indicator_n}, anchor,
                                  f"{lane} framing error or indicator")
            kind = "framing error"

    loads = [(instance.name, pin) for instance, pin in design.loads.get(framing, []) if instance is not None]
    for instance, pin in loads:
        builder.move_load(instance, pin, joined)
    return [f"{lane}: {framing} ({kind}) now {joined}, {len(loads)} loads moved: "
            + ", ".join(f"{instance}/{pin}" for instance, pin in loads),
            f"{lane}: first beat from {first}{' inverted' if first_inverted else ''}, indicator from {indicator} inverted",
            f"{lane}: insertion endpoints {error_1}/D {packet_bad}/D"]


# STATUS[1], link B power lost, and its clear by CTRL[2]
def plan_power_lost(design, builder):
    builder.note("STATUS[1] link B power lost")
    read_1 = design.register("u_regs.read_data[1]")
    anchor = design.location(read_1)

    # the sticky flop and its gate, from the nearest clk group
    flop = builder.spare("flop", anchor, "STATUS[1] register", within=REACH_UM)
    group = builder.used[flop]["group"]
    gate = f"{group}_gate"
    if gate not in design.instances:
        raise PlanError(f"no gate {gate}")
    builder.used[gate] = {"kind": "icg", "group": group, "role": "STATUS[1] register gate",
                          "distance": builder.used[flop]["distance"]}
    builder.edits.append(f"eco_use {gate}")
    flop_anchor = design.location(flop)
    lost_n = design.net_of(flop, "QN")
    reset = design.net_of(gate, "ENA")
    isolated_n = design.register_output("isolated")

    # clear: the memory test start's terms other than its write data bit, and
    # write data bit 2
    start_a = design.through_buffers(design.net_of(design.register("u_regs.bist_start_a"), "D"))
    start_b = design.through_buffers(design.net_of(design.register("u_regs.bist_start_b"), "D"))
    inputs_a = set(design.inputs(start_a).values())
    inputs_b = set(design.inputs(start_b).values())
    common = sorted(inputs_a & inputs_b)
    if len(common) not in (2, 3) or len(inputs_a - inputs_b) != 1:
        raise PlanError("memory test starts do not share their decode")
    tables, mask = truth_tables(len(inputs_a))
    ordered = sorted(inputs_a)
    value = design.evaluate(start_a, dict(zip(ordered, tables)), {}) & mask
    conjunction = mask
    for table in tables:
        conjunction &= table
    if value != conjunction:
        raise PlanError("memory test start is not a conjunction of its inputs")
    wdata_2 = design.register_output("u_apb.command_wdata[2]")
    decode_n = builder.gate("nand3" if len(common) == 3 else "nand2",
                            dict(zip("ABC", common)), flop_anchor, "no CTRL write")
    clear = builder.gate("nor2", {"A": decode_n, "B": wdata_2}, flop_anchor, "CTRL[2] clear")

    # gate enable: reset, isolation or clear
    quiet = builder.gate("nor2", {"A": reset, "B": clear}, flop_anchor, "neither reset nor clear")
    enable = builder.gate("nand2", {"A": quiet, "B": isolated_n}, flop_anchor, "STATUS[1] gate enable")
    builder.move_load(gate, "ENA", enable)

    # next state: isolation, or held unless cleared
    next_state = builder.gate("oai21", {"A1": lost_n, "A2": clear, "B": isolated_n}, flop_anchor, "STATUS[1] next state")
    builder.move_load(flop, "D", next_state)

    # read: bit 1 of the top read data gains the bit inside the top space, read and reset terms
    read_0 = design.net_of(design.register("u_regs.read_data[0]"), "D")
    read_1_d = design.net_of(read_1, "D")
    address = [design.register_output(f"u_apb.command_address[{i}]") for i in range(14)]
    write = design.register_output("u_apb.command_write")
    reset_register = design.register_output("u_reset_sync.reset") if any(
        name.startswith("u_reset_sync.reset$") for name in design.instances) else None
    word_3, word_3_inverted = pick(design.find([read_0, read_1_d], address[:6],
                                               lambda t: ~t[0] & ~t[1] & t[2] & t[3] & t[4] & t[5]), "word 3")
    scope_leaves = address[6:] + [write] + ([reset_register] if reset_register else [])

    # register outputs are QN: the top space reads all ones, as do no write and no reset
    def scope(t):
        value = t[8]
        for table in t[:8]:
            value &= table
        if reset_register:
            value &= t[9]
        return value

    read_scope, read_scope_inverted = pick(design.find([read_0, read_1_d], scope_leaves, scope),
                                           "top space, read and not reset")
    term_n = builder.gate("nand3", {
        "A": builder.literal(read_scope, read_scope_inverted, anchor, "top space read from its complement"),
        "B": builder.literal(word_3, word_3_inverted, anchor, "word 3 from its complement"),
        "C": builder.literal(lost_n, True, anchor, "STATUS[1] from the register's QN")}, anchor, "no STATUS[1] read")
    old_n = builder.literal(read_1_d, True, anchor, "read data bit 1 inverted")
    read_new = builder.gate("nand2", {"A": old_n, "B": term_n}, anchor, "read data bit 1 with STATUS[1]")
    builder.move_load(read_1, "D", read_new)
    return [f"STATUS[1]: register {flop} behind {gate} (group {group}, "
            f"{builder.used[flop]['distance']:.1f} um from {read_1})",
            f"STATUS[1]: clear from {', '.join(common)} and {wdata_2} (CTRL write decode of the memory test start)",
            f"STATUS[1]: read term from {read_scope}{' inverted' if read_scope_inverted else ''} "
            f"and {word_3}{' inverted' if word_3_inverted else ''}",
            f"STATUS[1]: insertion endpoints {read_1}/D {flop}/D {gate}/ENA"]


# revision byte: each bit's loads move within its pair
def plan_revision(design, builder, revision):
    builder.note(f"revision 0x{revision:02X}")
    lines = []
    for bit in range(8):
        high = design.net_of(f"u_regs.g_revision[{bit}].u_high", "H")
        low = design.net_of(f"u_regs.g_revision[{bit}].u_low", "L")
        source, target = (low, high) if (revision >> bit) & 1 else (high, low)
        loads = [(instance.name, pin) for instance, pin in design.loads.get(source, []) if instance is not None]
        for instance, pin in loads:
            builder.move_load(instance, pin, target)
        if loads:
            lines.append(f"revision bit {bit}: {len(loads)} loads from {source} to {target}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["oeta_rmx", "rmx_lane_b"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--revision", type=lambda text: int(text, 0), default=0x02)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(KIT, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")) + \
        glob.glob(os.path.join(KIT, "lef", "fakeram*.lef")) + args.lef
    try:
        design = Design(args.netlist, args.def_path, lefs)
        if args.level == "rmx_lane_b":
            builder = Builder(design, spare_cells(design, "spare_lane_b"), "lane_b")
            lines = plan_indicator(design, builder, "u_lane_b")
        else:
            builder = Builder(design, spare_cells(design, "spare_top"), "top")
            lines = plan_indicator(design, builder, "u_lane_a")
            lines += plan_power_lost(design, builder)
            lines += plan_revision(design, builder, args.revision)
    except PlanError as error:
        print(f"FAIL  ECO plan of {args.level}: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "edits.tcl"), "w") as handle:
        handle.write(f"# generated by flow/eco_plan.py from {args.netlist}\n")
        handle.write("\n".join(builder.edits) + "\n")
    with open(os.path.join(args.out, "used_spares.csv"), "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["instance", "kind", "group", "role", "distance_um"])
        for name, used in sorted(builder.used.items()):
            table.writerow([name, used["kind"], used["group"], used["role"], f"{used['distance']:.1f}"])
    with open(os.path.join(args.out, "plan.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    print(f"PASS  ECO plan of {args.level}: {len(builder.used)} spares, "
          f"{sum(1 for line in builder.edits if line.startswith('eco_connect'))} connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
