#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files, for changes made in metal only.

Both files are compared cell by cell: each cell's own shapes on each layer, by
outline (a box, a path and a polygon of one outline are the same shape), and its
instances by cell, transformation and array. A difference is counted once for
every placement of the cell that holds it, and an instance in one file only
counts every shape below it. A layer without a difference in any cell is
therefore equal in the flattened layout too. A shape that has moved into another
cell counts as changed although the flattened layer may not be, which errs on
the failing side.
"""

import argparse
import collections
import os
import sys
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may touch. Every other layer, and any layer
# that the kit's table does not name, counts as a base layer and must not change.
METAL_LAYERS = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}
METAL_PURPOSES = {"drawing", "pin", "label", "text", "filler"}

# Exit codes
PASS, FAIL, ERROR = 0, 1, 2


class CheckError(Exception):
    pass


def layer_names(path):
    """Kit's layer table: (layer, datatype) to NAME.PURPOSE."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError("cannot read the layer table %s: %s" % (path, error))
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0].strip()
        if "/" not in source or "." not in name:
            continue
        number, datatype = source.split("/", 1)
        if number.isdigit() and datatype.isdigit():
            names[(int(number), int(datatype))] = name
    if not any(name.split(".")[0] in METAL_LAYERS for name in names.values()):
        raise CheckError("the layer table %s names no metal layer" % path)
    return names


def layer_class(key, names):
    name = names.get(key)
    if name is None:
        return "base"
    layer, purpose = name.split(".", 1)
    return "metal" if layer in METAL_LAYERS and purpose in METAL_PURPOSES else "base"


def layer_label(key, names):
    return names.get(key, "unknown")


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError("no such file: %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError("%s has %d top cells, where one is needed" % (path, len(tops)))
    return layout, tops[0]


class Hierarchy:
    """Instance counts and shape counts below each cell of one layout."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.children = {}
        for cell in layout.each_cell():
            counts = collections.Counter()
            for instance in cell.each_inst():
                counts[instance.cell_index] += instance.size()
            self.children[cell.cell_index()] = counts
        self.below = {}
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            shapes = collections.Counter()
            for layer in layout.layer_indexes():
                size = cell.shapes(layer).size()
                if size:
                    shapes[layer] = size
            for child, count in self.children[index].items():
                for layer, size in self.below[child].items():
                    shapes[layer] += count * size
            self.below[index] = shapes

    def key(self, layer):
        info = self.layout.get_info(layer)
        return (info.layer, info.datatype)

    def totals(self):
        return {self.key(layer): size for layer, size in self.below[self.top.cell_index()].items()}

    def placements(self, index):
        """Number of times the cell is placed in the flattened top cell."""
        counts = collections.Counter({self.top.cell_index(): 1})
        for parent in self.layout.each_cell_top_down():
            if counts[parent]:
                for child, count in self.children[parent].items():
                    counts[child] += counts[parent] * count
        return counts[index]


def outline(kind, shape):
    """Boxes and paths as polygons, so that a shape compares by its outline."""
    if kind == "box":
        return ("polygon", db.Polygon(shape))
    if kind == "path":
        return ("polygon", shape.polygon())
    # The comparison passes a reference that is void after the call, so it is copied.
    return (kind, shape.dup())


class Differences:
    """Cell-by-cell differences, from KLayout's layout comparison.

    The comparison takes boxes, paths and polygons as they are stored, which is
    quick. What it finds in one file only is then compared again by outline.
    """

    FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.DontSummarizeMissingLayers)

    def __init__(self):
        self.cell = None
        self.layer = None
        self.found = collections.defaultdict(lambda: ([], []))
        self.instances = ([], [])
        self.cells_only = ([], [])

    def shape(self, side, kind, shape):
        self.found[(self.cell, self.layer)][side].append(outline(kind, shape))

    def instance(self, side, instance):
        self.instances[side].append((self.cell, instance.cell_index, instance.size()))

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def compare(self, top_a, top_b):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_cell_in_a_only = lambda cell: self.cells_only[0].append(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.cells_only[1].append(cell.name)
        diff.on_instance_in_a_only = lambda instance, properties: self.instance(0, instance)
        diff.on_instance_in_b_only = lambda instance, properties: self.instance(1, instance)
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, "on_%s_in_a_only" % kind,
                    lambda shape, properties, kind=kind: self.shape(0, kind, shape))
            setattr(diff, "on_%s_in_b_only" % kind,
                    lambda shape, properties, kind=kind: self.shape(1, kind, shape))
        diff.compare(top_a, top_b, self.FLAGS, 0)

    def shapes(self):
        """Count of shapes only in each file, by cell and layer."""
        counts = {}
        for key, (found_a, found_b) in self.found.items():
            shapes_a = collections.Counter(found_a)
            shapes_b = collections.Counter(found_b)
            only_a = sum((shapes_a - shapes_b).values())
            only_b = sum((shapes_b - shapes_a).values())
            if only_a or only_b:
                counts[key] = (only_a, only_b)
        return counts


def common_placements(layout, top, hierarchy, names_b, instances_only):
    """Placements of each cell through instances that both files have."""
    removed = collections.Counter()
    for parent, child, count in instances_only:
        removed[(parent, child)] += count
    counts = collections.Counter({top.cell_index(): 1})
    for parent in layout.each_cell_top_down():
        name = layout.cell(parent).name
        if not counts[parent] or name not in names_b:
            continue
        for child, count in hierarchy.children[parent].items():
            common = count - removed[(name, child)]
            if common > 0 and layout.cell(child).name in names_b:
                counts[child] += counts[parent] * common
    return {layout.cell(index).name: count for index, count in counts.items() if count}


Row = collections.namedtuple("Row", "key label kind total_a total_b only_a only_b result")


def compare(arguments):
    names = layer_names(arguments.layer_table)
    layout_a, top_a = read_layout(arguments.reference)
    layout_b, top_b = read_layout(arguments.new)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-9:
        raise CheckError("database units differ: %g um and %g um" % (layout_a.dbu, layout_b.dbu))

    # The top cell's name is no mask, so a renamed top is compared as the same cell.
    notes = []
    if top_a.name != top_b.name:
        notes.append("top cells are named %s and %s" % (top_a.name, top_b.name))
        top_b.name = top_a.name

    hierarchy_a = Hierarchy(layout_a, top_a)
    hierarchy_b = Hierarchy(layout_b, top_b)
    totals_a = hierarchy_a.totals()
    totals_b = hierarchy_b.totals()
    for path, totals in ((arguments.reference, totals_a), (arguments.new, totals_b)):
        for wanted in ("base", "metal"):
            if not any(layer_class(key, names) == wanted for key in totals):
                raise CheckError("%s has no shapes on any %s layer" % (path, wanted))

    differences = Differences()
    differences.compare(top_a, top_b)

    # Shapes only in one file, at every placement
    only = (collections.Counter(), collections.Counter())
    names_a = {cell.name for cell in layout_a.each_cell()}
    names_b = {cell.name for cell in layout_b.each_cell()}
    placements = common_placements(layout_a, top_a, hierarchy_a, names_b,
                                   differences.instances[0])
    placements_b = common_placements(layout_b, top_b, hierarchy_b, names_a,
                                     differences.instances[1])
    if placements != placements_b:
        raise CheckError("the hierarchy that both files share gives two counts of placements")
    for (cell, key), counts in differences.shapes().items():
        for side in (0, 1):
            only[side][key] += placements.get(cell, 0) * counts[side]
    for side, hierarchy in enumerate((hierarchy_a, hierarchy_b)):
        for parent, child, count in differences.instances[side]:
            times = placements.get(parent, 0) * count
            for layer, size in hierarchy.below[child].items():
                only[side][hierarchy.key(layer)] += times * size

    # Table of layers
    keys = sorted(set(totals_a) | set(totals_b) | set(only[0]) | set(only[1]))
    rows = []
    for key in keys:
        changed = only[0][key] or only[1][key]
        rows.append(Row(key, layer_label(key, names), layer_class(key, names), totals_a.get(key, 0),
                        totals_b.get(key, 0), only[0][key], only[1][key], "changed" if changed else "same"))
    changed_base = [row for row in rows if row.result == "changed" and row.kind == "base"]
    changed_metal = [row for row in rows if row.result == "changed" and row.kind == "metal"]
    masks = []
    for row in changed_metal:
        layer, purpose = row.label.split(".", 1)
        if purpose in ("drawing", "filler") and layer not in masks:
            masks.append(layer)

    lines = [
        "Mask check of %s against %s" % (arguments.new, arguments.reference),
        "",
        "reference: %s (top cell %s, %d cells)" % (arguments.reference, top_a.name, layout_a.cells()),
        "new:       %s (top cell %s, %d cells)" % (arguments.new, top_b.name, layout_b.cells()),
        "cells only in the reference: %s" % (", ".join(sorted(differences.cells_only[0])) or "none"),
        "cells only in the new file: %s" % (", ".join(sorted(differences.cells_only[1])) or "none"),
        "instances only in the reference: %d, only in the new file: %d" % (
            sum(count for _, _, count in differences.instances[0]),
            sum(count for _, _, count in differences.instances[1])),
    ] + ["note: " + note for note in notes] + [
        "",
        "Shapes are counted in the flattened layout.",
        "",
        "%-20s %-7s %-6s %12s %12s %12s %12s  %s" % (
            "layer", "gds", "class", "reference", "new", "only in ref", "only in new", "result"),
    ]
    for row in rows:
        lines.append("%-20s %-7s %-6s %12d %12d %12d %12d  %s" % (
            row.label, "%d/%d" % row.key, row.kind, row.total_a, row.total_b,
            row.only_a, row.only_b, row.result))

    def layers(count, kind=""):
        return "%d %slayer%s" % (count, kind, "" if count == 1 else "s")

    def listing(selected):
        return ", ".join("%s (%d/%d)" % (row.label, *row.key) for row in selected) or "none"

    lines += [
        "",
        "changed base layers: " + listing(changed_base),
        "changed metal layers: " + listing(changed_metal),
        "changed masks: " + (", ".join(masks) or "none"),
    ]
    if arguments.identical:
        changed = changed_base + changed_metal
        if changed:
            verdict = "MASK CHECK FAIL: %s changed, where the files must be identical" % layers(len(changed))
        else:
            verdict = "MASK CHECK PASS: every layer is identical"
    elif changed_base:
        verdict = "MASK CHECK FAIL: %s changed: %s" % (
            layers(len(changed_base), "base "), listing(changed_base))
    else:
        verdict = "MASK CHECK PASS: no base layer changed"
    lines.append(verdict)

    text = "\n".join(lines) + "\n"
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return FAIL if verdict.startswith("MASK CHECK FAIL") else PASS


def shift(arguments):
    """Copy of a GDS with one shape of one cell moved, for the check's own test."""
    layout, top = read_layout(arguments.gds)
    number, datatype = (int(part) for part in arguments.layer.split("/"))
    cell = layout.cell(arguments.cell) if arguments.cell else top
    if cell is None:
        raise CheckError("%s has no cell %s" % (arguments.gds, arguments.cell))
    layer = layout.find_layer(number, datatype)
    if layer is None or cell.shapes(layer).is_empty():
        raise CheckError("cell %s has no shape on %s" % (cell.name, arguments.layer))
    shape = next(iter(cell.shapes(layer).each()))
    before = str(shape)
    shape.transform(db.Trans(db.Vector(int(round(arguments.by / layout.dbu)), 0)))
    times = Hierarchy(layout, top).placements(cell.cell_index())
    layout.write(arguments.out)
    print("moved %s on %s in cell %s (placed %d times) by %g um to %s, in %s" % (
        before, arguments.layer, cell.name, times, arguments.by, shape, arguments.out))
    return PASS


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="compare two GDS files layer by layer")
    check.add_argument("reference")
    check.add_argument("new")
    check.add_argument("--identical", action="store_true",
                       help="fail on any difference, not only on base layers")
    check.add_argument("--report", help="also write the report to this file")
    check.add_argument("--layer-table", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    check.set_defaults(run=compare)

    mutate = commands.add_parser("shift", help="copy a GDS with one shape moved")
    mutate.add_argument("gds")
    mutate.add_argument("out")
    mutate.add_argument("--layer", required=True, help="LAYER/DATATYPE")
    mutate.add_argument("--cell", help="cell that holds the shape (default: the top cell)")
    mutate.add_argument("--by", type=float, default=0.1, help="move in x, in um")
    mutate.set_defaults(run=shift)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except CheckError as error:
        print("MASK CHECK ERROR: %s" % error, file=sys.stderr)
        return ERROR
    except Exception:
        traceback.print_exc()
        print("MASK CHECK ERROR: the check stopped", file=sys.stderr)
        return ERROR


if __name__ == "__main__":
    sys.exit(main())
