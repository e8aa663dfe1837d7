#!/usr/bin/env python3
"""Global and 800 um window densities of a block GDS against the kit's density rules."""

import argparse
import math
import sys

import klayout.db as db

# Layer: (GDS layer, datatypes that count, datatypes taken out), global range,
# window range, in percent. The kit's deck counts drawing, filler and (for
# Activ) mask shapes, less the slits.
RULES = [
    ("Activ", 1, (0, 22, 20), (), (35, 55), (25, 65)),
    ("GatPoly", 5, (0, 22), (), (15, None), None),
    ("Metal1", 8, (0, 22), (24,), (35, 60), (25, 75)),
    ("Metal2", 10, (0, 22), (24,), (35, 60), (25, 75)),
    ("Metal3", 30, (0, 22), (24,), (35, 60), (25, 75)),
    ("Metal4", 50, (0, 22), (24,), (35, 60), (25, 75)),
    ("Metal5", 67, (0, 22), (24,), (35, 60), (25, 75)),
    ("TopMetal1", 126, (0, 22), (24,), (25, 70), None),
    ("TopMetal2", 134, (0, 22), (24,), (25, 70), None),
]
WINDOW = 800.0
STEP = 400.0
DIE_LAYER = (189, 4)


def windows(die):
    """Window boxes in um, placed as the kit's deck places them."""
    width, height = die.width(), die.height()
    count_x = max(1 + math.floor((width - WINDOW) / STEP), 1)
    count_y = max(1 + math.floor((height - WINDOW) / STEP), 1)
    xs = [die.left + STEP * i for i in range(count_x)]
    ys = [die.bottom + STEP * j for j in range(count_y)]
    boxes = {(x, y) for x in xs for y in ys}

    # Edge windows reach the top and right edges where the grid falls short.
    top = die.bottom + max(height - WINDOW, 0)
    right = die.left + max(width - WINDOW, 0)
    if height > WINDOW + (count_y - 1) * STEP:
        boxes |= {(x, top) for x in xs}
    if width > WINDOW + (count_x - 1) * STEP:
        boxes |= {(right, y) for y in ys}
        if height > WINDOW + (count_y - 1) * STEP:
            boxes.add((right, top))
    return [db.DBox(x, y, x + WINDOW, y + WINDOW) for x, y in sorted(boxes)]


def layer_region(layout, top, number, datatypes, removed):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    for datatype in removed:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region -= db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def percent(value):
    return "-" if value is None else "%.2f" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--exempt", action="append", default=[],
                        help="layer whose misses are listed but not counted")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    die_index = layout.find_layer(*DIE_LAYER)
    if top is None or die_index is None:
        sys.exit("%s: no top cell or no die area on %d/%d" % (arguments.gds, *DIE_LAYER))
    die_dbu = db.Region(top.begin_shapes_rec(die_index)).bbox()
    if die_dbu.empty():
        sys.exit("%s: empty die area" % arguments.gds)
    dbu = layout.dbu
    die = die_dbu.to_dtype(dbu)
    boxes = windows(die)
    print("die %.2f x %.2f um, %d windows of %.0f um" % (die.width(), die.height(), len(boxes), WINDOW))
    print("%-10s %8s %8s %8s  %-22s %s" % ("layer", "global", "worst", "best", "worst window (um)", "verdict"))

    misses = 0
    for name, number, datatypes, removed, global_range, window_range in RULES:
        if layout.find_layer(number, 0) is None and name not in arguments.exempt:
            print("%-10s no drawing on %d/0" % (name, number))
            misses += 1
            continue
        region = layer_region(layout, top, number, datatypes, removed)
        density = 100.0 * region.area() / die_dbu.area()
        faults = []
        low, high = global_range
        if density < low or (high is not None and density > high):
            faults.append("global")

        worst = best = None
        where = ""
        if window_range:
            figures = []
            for box in boxes:
                clipped = box & die
                area = region.area(clipped.to_itype(dbu))
                figures.append((100.0 * area / (clipped.area() / dbu / dbu), box))
            worst, box = min(figures, key=lambda item: item[0])
            best = max(figure for figure, _ in figures)
            where = "(%.0f, %.0f)" % (box.left, box.bottom)
            low, high = window_range
            short = sum(1 for figure, _ in figures if figure < low or figure > high)
            if short:
                faults.append("%d windows" % short)

        if not faults:
            verdict = "pass"
        elif name in arguments.exempt:
            verdict = "exempt, misses " + ", ".join(faults)
        else:
            verdict = "MISS " + ", ".join(faults)
            misses += 1
        print("%-10s %8s %8s %8s  %-22s %s" % (name, percent(density), percent(worst), percent(best), where, verdict))

    print("density: %d layers miss" % misses)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
