#!/usr/bin/env python3
"""Compares a level's ECO GDS with its base GDS layer by layer and lists the layers that change."""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

try:
    import klayout.db as db
except ImportError:
    db = None

# layers named M1 to M9 or V1 to V9 may change, with every purpose. Every
# other layer of the map is a base layer, V0 included.
METAL_STACK = re.compile(r"^[MV][1-9]$")
SHOWN = 12


class CheckError(Exception):
    pass


def default_layermap():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyp")


def read_properties_file(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{path}: {error}")
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        found = re.match(r"^(\d+)/(\d+)@\d+$", source.strip())
        if not found:
            continue
        # names read "19   / 0     M1 drawing"
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if words:
            names.setdefault((int(found.group(1)), int(found.group(2))), []).append((words[0], " ".join(words[1:])))
    return names


def read_stream_map(path):
    names = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise CheckError(f"{path}:{number}: not a layer map line: {line.strip()}")
        name, purpose = fields[0], fields[1]

        # text layers of the router's map read "NAME M1/PIN 19 251"
        if name == "NAME" and "/" in purpose:
            name, purpose = purpose.split("/", 1)
            purpose += " name"
        names.setdefault((int(fields[2]), int(fields[3])), []).append((name, purpose.lower()))
    return names


def read_layermap(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing layer map {path}")
    if path.endswith(".lyt"):
        technology = ElementTree.parse(path).getroot()
        properties = technology.findtext("layer-properties_file")
        if not properties:
            raise CheckError(f"{path}: names no layer properties file")
        return read_layermap(os.path.join(os.path.dirname(path), properties))
    if path.endswith(".lyp"):
        names = read_properties_file(path)
    else:
        names = read_stream_map(path)
    if not names:
        raise CheckError(f"{path}: no layers")

    layers = {}
    for number, entries in names.items():
        kinds = {"metal" if METAL_STACK.match(name) else "base" for name, _ in entries}
        if len(kinds) > 1:
            raise CheckError(f"{path}: {number[0]}/{number[1]} is named both as metal and as base: "
                             + ", ".join(name for name, _ in entries))
        name, purpose = entries[0]
        layers[number] = (kinds.pop(), f"{name} {purpose}".strip())
    return layers


def read_gds(path, top):
    if not os.path.isfile(path):
        raise CheckError(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: unreadable: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"{path}: no cell {top}")
    return layout, cell


def layers_in_use(layout, cell):
    used = {}
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


class Side:
    """One layout under comparison, with its cells' layers and shape counts."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.used = layers_in_use(layout, top)
        self.cell_layers = {}
        self.children = {}
        self.counts = {}

    def layers_of(self, cell_index):
        if cell_index not in self.cell_layers:
            cell = self.layout.cell(cell_index)
            self.cell_layers[cell_index] = {number for number, index in self.used.items()
                                            if not cell.bbox(index).empty()}
        return self.cell_layers[cell_index]

    def shape_count(self, cell_index, number):
        key = (cell_index, number)
        if key not in self.counts:
            cell = self.layout.cell(cell_index)
            index = self.used.get(number)
            total = 0
            if index is not None and not cell.bbox(index).empty():
                total = cell.shapes(index).size()
                if cell_index not in self.children:
                    children = defaultdict(int)
                    for instance in cell.each_inst():
                        children[instance.cell_index] += instance.size()
                    self.children[cell_index] = children
                for child, count in self.children[cell_index].items():
                    total += count * self.shape_count(child, number)
            self.counts[key] = total
        return self.counts[key]

    def placed_count(self, cell_index, layers):
        cell = self.layout.cell(cell_index)
        return sum(instance.size() for instance in cell.each_inst()
                   if not self.routing(instance.cell_index, layers))

    def routing(self, cell_index, layers):
        """A cell with shapes on metal and via layers only, such as a via, is part of the routing."""
        found = self.layers_of(cell_index)
        return bool(found) and all(layers[number][0] == "metal" for number in found)


class Changes:
    """Differences reported by the layout comparison, by layer and by parent cell."""

    def __init__(self, base, eco, layers):
        self.sides = {"base": base, "eco": eco}
        self.layers = layers
        self.cell = None
        self.layer = None
        self.errors = []
        self.shapes = defaultdict(lambda: {"base": 0, "eco": 0})
        self.windows = defaultdict(list)
        self.placed = {"base": [], "eco": []}
        self.cells_only = {"base": [], "eco": []}

    def guarded(self, function):
        # the comparison only warns when a handler raises, so each error is
        # kept and fails the check. It passes as many arguments as the
        # handler declares, so the wrapper keeps the arity.
        def call(*args):
            try:
                function(*args)
            except Exception as error:
                self.errors.append(f"{type(error).__name__}: {error}")
        arity = function.__code__.co_argcount
        return [lambda a: call(a), lambda a, b: call(a, b), lambda a, b, c: call(a, b, c)][arity - 1]

    def attach(self, diff):
        def begin_cell(cell_base, cell_eco):
            self.cell = (cell_base or cell_eco).name

        def begin_layer(info, index_base, index_eco):
            self.layer = (info.layer, info.datatype)

        # a text has a point for its box, so every window is grown by one unit
        def shape(side):
            def record(item, property_id):
                self.shapes[(self.layer, self.cell)][side] += 1
                self.windows[(self.layer, self.cell)].append(item.bbox().enlarged(1, 1))
            return record

        def instance(side):
            def record(array, property_id):
                # the array lives only as long as the call
                self.instance(side, array.dup())
            return record

        diff.on_begin_cell = self.guarded(begin_cell)
        diff.on_begin_layer = self.guarded(begin_layer)
        for kind in ("polygon", "box", "path", "edge", "text"):
            setattr(diff, f"on_{kind}_in_a_only", self.guarded(shape("base")))
            setattr(diff, f"on_{kind}_in_b_only", self.guarded(shape("eco")))
        diff.on_instance_in_a_only = self.guarded(instance("base"))
        diff.on_instance_in_b_only = self.guarded(instance("eco"))
        diff.on_cell_in_a_only = self.guarded(lambda cell: self.cells_only["base"].append(cell.name))
        diff.on_cell_in_b_only = self.guarded(lambda cell: self.cells_only["eco"].append(cell.name))

    def instance(self, side, array):
        layout = self.sides[side].layout
        owner = self.sides[side]
        child = array.cell_index

        # every layer of the instance's cell changes with it
        for number in owner.layers_of(child):
            index = owner.used[number]
            self.shapes[(number, self.cell)][side] += array.size() * owner.shape_count(child, number)
            self.windows[(number, self.cell)].append(array.bbox_per_layer(layout, index))
        if not owner.routing(child, self.layers):
            self.placed[side].append((self.cell, array))


def instance_name(layout, parent, array):
    for instance in layout.cell(parent).each_overlapping_inst(array.bbox(layout)):
        if instance.cell_index == array.cell_index and instance.cell_inst == array:
            name = instance.property(1)
            return str(name) if name is not None else "(unnamed)"
    return "(not found)"


def placements(side, found):
    described = {}
    for parent, array in found:
        layout = side.layout
        name = instance_name(layout, layout.cell(parent).cell_index(), array)
        master = layout.cell(array.cell_index).name
        described[(parent, name, master)] = str(array.trans.to_dtype(layout.dbu))
    return described


def xor_area(base, eco, number, cell_name, boxes):
    window = db.Region()
    for box in boxes:
        if not box.empty():
            window.insert(box)
    window.merge()
    regions = []
    for side in (base, eco):
        cell = side.layout.cell(cell_name)
        index = side.used.get(number)
        if cell is None or index is None:
            regions.append(db.Region())
            continue
        found = db.RecursiveShapeIterator(side.layout, cell, index, window, False)
        regions.append(db.Region(found) & window)
    return (regions[0] ^ regions[1]).area() * base.layout.dbu ** 2


def run(args):
    if db is None:
        raise CheckError("the klayout module is not installed for this python")
    layermap = args.layermap or default_layermap()
    layers = read_layermap(layermap)

    for path in (args.base, args.eco):
        if not os.path.isfile(path):
            raise CheckError(f"missing GDS {path}")

    start = time.time()
    base = Side(*read_gds(args.base, args.top))
    eco = Side(*read_gds(args.eco, args.top))
    read_seconds = time.time() - start
    if abs(base.layout.dbu - eco.layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base.layout.dbu} and {eco.layout.dbu}")
    unknown = sorted((set(base.used) | set(eco.used)) - set(layers))
    if unknown:
        raise CheckError(f"layers not in {layermap}: " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

    # cells, instances and shapes of both trees
    start = time.time()
    changes = Changes(base, eco, layers)
    diff = db.LayoutDiff()
    changes.attach(diff)
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.DontSummarizeMissingLayers
    same = diff.compare(base.top, eco.top, flags)
    if changes.errors:
        raise CheckError("comparison handler: " + changes.errors[0])
    if not same and not changes.shapes and not changes.placed["base"] and not changes.placed["eco"]:
        raise CheckError("the layouts differ in a way that the comparison does not name")
    compare_seconds = time.time() - start

    by_layer = defaultdict(lambda: {"base": 0, "eco": 0, "area": 0.0, "cells": []})
    for (number, cell_name), counts in sorted(changes.shapes.items()):
        entry = by_layer[number]
        entry["base"] += counts["base"]
        entry["eco"] += counts["eco"]
        entry["area"] += xor_area(base, eco, number, cell_name, changes.windows[(number, cell_name)])
        entry["cells"].append(cell_name)

    base_layers = sorted(number for number, (kind, _) in layers.items() if kind == "base")
    metal_layers = sorted(number for number, (kind, _) in layers.items() if kind == "metal")
    in_use = set(base.used) | set(eco.used)

    def label(number):
        return f"{layers[number][1]} {number[0]}/{number[1]}"

    print(f"gds layers {args.top}: base {args.base}, eco {args.eco}")
    print(f"layer map {layermap}: {len(base_layers)} base layers, {len(metal_layers)} metal and via layers")
    print("base layers: " + ", ".join(label(number) for number in base_layers))
    print(f"layers in use: {len(in_use & set(base_layers))} base, {len(in_use & set(metal_layers))} metal and via")
    if changes.cells_only["base"] or changes.cells_only["eco"]:
        for side in ("base", "eco"):
            if changes.cells_only[side]:
                names = sorted(changes.cells_only[side])
                print(f"cells only in {side}: {len(names)}: " + " ".join(names[:SHOWN]) + (" ..." if len(names) > SHOWN else ""))

    results = []

    # placed cells
    placed = []
    for cell_index in [base.top.cell_index()] + sorted(base.top.called_cells()):
        count = base.placed_count(cell_index, layers)
        if count:
            placed.append(f"{base.layout.cell(cell_index).name} {count}")
    moved = changes.placed["base"] + changes.placed["eco"]
    if moved:
        before = placements(base, changes.placed["base"])
        after = placements(eco, changes.placed["eco"])
        lines = []
        for key in sorted(set(before) | set(after)):
            parent, name, master = key
            lines.append(f"{name} {master} in {parent}: {before.get(key, 'none')} in base, {after.get(key, 'none')} in eco")
        results.append((False, f"base placement: {len(changes.placed['base'])} placed instances only in base, "
                               f"{len(changes.placed['eco'])} only in eco", lines))
    else:
        results.append((True, "base placement: no placed instance added, removed or moved (" + ", ".join(placed) + ")", []))

    # base layers
    changed_base = [number for number in sorted(by_layer) if layers[number][0] == "base"]
    if changed_base:
        lines = [f"{label(number)}: {by_layer[number]['base']} shapes only in base, {by_layer[number]['eco']} only in eco, "
                 f"xor {by_layer[number]['area']:.4f} um2, in {' '.join(by_layer[number]['cells'][:SHOWN])}"
                 for number in changed_base]
        results.append((False, f"base layers: {len(changed_base)} of {len(in_use & set(base_layers))} in use differ", lines))
    else:
        results.append((True, f"base layers: none of the {len(in_use & set(base_layers))} in use differs", []))

    # library cells and macros, which only a new kit may change
    masters = [cell_index for cell_index in base.top.called_cells()
               if base.layout.cell(cell_index).child_instances() == 0 and not base.routing(cell_index, layers)]
    changed_masters = defaultdict(list)
    for (number, cell_name), counts in sorted(changes.shapes.items()):
        for side in (base, eco):
            cell = side.layout.cell(cell_name)
            if cell is not None and cell.child_instances() == 0 and not side.routing(cell.cell_index(), layers):
                changed_masters[cell_name].append(label(number))
                break
    if changed_masters:
        lines = [f"{name}: {', '.join(found)}" for name, found in sorted(changed_masters.items())]
        results.append((False, f"cell masters: {len(changed_masters)} of {len(masters)} differ", lines))
    else:
        results.append((True, f"cell masters: none of the {len(masters)} library cells and macros differs", []))

    # metal and via layers
    changed_metal = [number for number in sorted(by_layer) if layers[number][0] == "metal"]
    masks = [number for number in changed_metal if by_layer[number]["area"] > 0.0]
    listed = ", ".join(label(number) for number in masks) if masks else "none"
    lines = [f"{label(number)}: shapes differ with no change of area" for number in changed_metal if number not in masks]
    results.append((True, f"metal and via layers: {len(masks)} changed: {listed}", lines))

    # table of changed layers
    if by_layer:
        print(f"{'layer':<20}{'gds':>8}  {'class':<6}{'base only':>10}{'eco only':>10}{'xor um2':>12}  cells")
        for number in sorted(by_layer, key=lambda number: (layers[number][0] == "metal", number)):
            entry = by_layer[number]
            print(f"{layers[number][1]:<20}{number[0]:>5}/{number[1]:<3}  {layers[number][0]:<6}{entry['base']:>10}"
                  f"{entry['eco']:>10}{entry['area']:>12.4f}  {' '.join(entry['cells'][:SHOWN])}")
    if args.list:
        with open(args.list, "w") as table:
            table.write("layer\tgds\tclass\tbase_only\teco_only\txor_um2\tcells\n")
            for number in sorted(by_layer, key=lambda number: (layers[number][0] == "metal", number)):
                entry = by_layer[number]
                table.write(f"{layers[number][1]}\t{number[0]}/{number[1]}\t{layers[number][0]}\t{entry['base']}\t"
                            f"{entry['eco']}\t{entry['area']:.4f}\t{' '.join(entry['cells'])}\n")

    failed = 0
    for passed, text, lines in results:
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        for line in lines[:SHOWN]:
            print(f"      {line}")
        if len(lines) > SHOWN:
            print(f"      and {len(lines) - SHOWN} more")
    print(f"read in {read_seconds:.1f} s, compared in {time.time() - start:.1f} s "
          f"(tree comparison {compare_seconds:.1f} s)")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--eco", required=True, help="GDS of the ECO's layout")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--layermap", help="layer names: a KLayout .lyp or .lyt, or a stream layer map "
                                           "(the platform's asap7.lyp by default)")
    parser.add_argument("--list", help="table of the changed layers, tab separated")
    return parser.parse_args()


def main():
    try:
        return run(parse_arguments())
    except Exception as error:
        reason = str(error) if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
        print(f"FAIL  the check could not run: {reason}")
        print("0 passed, 1 failed")
        return 2


if __name__ == "__main__":
    sys.exit(main())
