#!/usr/bin/env python3
"""Spare cells of a layout, with their kind, cell and place, from its DEF."""

import argparse
import csv
import re
import sys

NAME = re.compile(r"^(?P<group>(?P<prefix>[A-Za-z]+)_r(?P<row>\d+)_c(?P<column>\d\d))_(?P<kind>[a-z0-9]+?)(_(?P<index>\d+))?$")


def components(path, prefix):
    """Placed components whose names begin with the prefix."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("%s has no COMPONENTS section" % path)
    found = []
    for statement in re.split(r";\s*\n", section.group(1)):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith(prefix + "_"):
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise ValueError("%s is not placed" % words[1])
        found.append((words[1], words[2], int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the routed layout")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--out", required=True, help="CSV file to write")
    arguments = parser.parse_args()

    try:
        cells = components(arguments.def_file, arguments.prefix)
    except (OSError, ValueError) as error:
        print("spare list: %s" % error)
        return 1
    if not cells:
        print("spare list: no cell named %s_* in %s" % (arguments.prefix, arguments.def_file))
        return 1

    rows = []
    for name, master, x, y, orient in cells:
        match = NAME.match(name)
        if not match or match.group("prefix") != arguments.prefix:
            print("spare list: %s does not follow %s_rR_cCC_KIND_N" % (name, arguments.prefix))
            return 1
        rows.append((match.group("group"), match.group("kind"), name, master, "%.2f" % x, "%.2f" % y, orient))
    rows.sort(key=lambda row: (row[0], row[2]))

    with open(arguments.out, "w", newline="") as listing:
        writer = csv.writer(listing)
        writer.writerow(["group", "kind", "name", "cell", "x_um", "y_um", "orient"])
        writer.writerows(rows)

    kinds = {}
    for row in rows:
        kinds[row[1]] = kinds.get(row[1], 0) + 1
    groups = len({row[0] for row in rows})
    print("spare list: %d cells in %d groups, %s" % (
        len(rows), groups, ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
