#!/usr/bin/env python3
"""Spare cells of a layout, with their kind, cell and place, from its DEF."""

import argparse
import csv
import os
import re
import sys

NAME = re.compile(r"^(?P<group>(?P<prefix>[A-Za-z]+)_r(?P<row>\d+)_c(?P<column>\d\d))_(?P<kind>[a-z0-9]+?)(_(?P<index>\d+))?$")
TIES = ("tielo", "tiehi")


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


def spare_nets(path, prefix):
    """Net of every pin of a spare cell, from the DEF's NETS section."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("%s has no NETS section" % path)
    nets = {}
    terminals = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        head = statement.split("+", 1)[0]
        if prefix + "_" not in head:
            continue
        words = head.split()
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        net = words[1].replace("\\", "")
        terminals[net] = len(pins)
        for owner, pin in pins:
            if owner.startswith(prefix + "_"):
                nets[(owner, pin)] = net
    return nets, terminals


def output_pins(path):
    """Output pins of every cell of a LEF library."""
    outputs = {}
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            outputs[macro] = []
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
            outputs[macro].append(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = pin = None
    return outputs


def connections(path, prefix):
    """Pin and net of every spare instance of an ECO's connection list."""
    listed = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise ValueError("%s:%d is not 'instance pin net'" % (path, number))
        if words[0].startswith(prefix + "_"):
            listed.setdefault(words[0], {})[words[1]] = words[2]
    if not listed:
        raise ValueError("%s connects no %s_* cell" % (path, prefix))
    return listed


def used_spares(def_file, cells, prefix, listed, lef):
    """Net that each spare drives, for the spares of the list, checked against the DEF."""
    nets, terminals = spare_nets(def_file, prefix)
    outputs = output_pins(lef)
    masters = {name: master for name, master, _x, _y, _orient in cells}
    used = {}
    faults = []
    for name, master in masters.items():
        if NAME.match(name) and NAME.match(name).group("kind") in TIES:
            continue
        driven = [nets[(name, pin)] for pin in outputs.get(master, []) if terminals.get(nets.get((name, pin)), 0) > 1]
        if name in listed:
            want = [listed[name].get(pin) for pin in outputs.get(master, [])]
            if not driven or driven != want:
                faults.append("%s drives %s in the layout, %s in the list" % (
                    name, driven or "nothing", [net for net in want if net] or "nothing"))
            used[name] = " ".join(driven)
        elif driven:
            faults.append("%s drives %s, but the list does not use it" % (name, " ".join(driven)))
    unknown = sorted(set(listed) - set(masters))
    faults += ["%s is in the list, not in the layout" % name for name in unknown]
    return used, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the routed layout")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--out", required=True, help="CSV file to write")
    parser.add_argument("--connections", help="connection list of an ECO, which adds the column 'used'")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"))
    arguments = parser.parse_args()

    try:
        cells = components(arguments.def_file, arguments.prefix)
    except (OSError, ValueError) as error:
        print("spare list: %s" % error)
        return 1
    if not cells:
        print("spare list: no cell named %s_* in %s" % (arguments.prefix, arguments.def_file))
        return 1

    used = None
    if arguments.connections:
        try:
            listed = connections(arguments.connections, arguments.prefix)
            used, faults = used_spares(arguments.def_file, cells, arguments.prefix, listed, arguments.lef)
        except (OSError, ValueError) as error:
            print("spare list: %s" % error)
            return 1
        if faults:
            print("spare list: the layout and %s disagree" % arguments.connections)
            for fault in faults:
                print("spare list: %s" % fault)
            return 1

    rows = []
    for name, master, x, y, orient in cells:
        match = NAME.match(name)
        if not match or match.group("prefix") != arguments.prefix:
            print("spare list: %s does not follow %s_rR_cCC_KIND_N" % (name, arguments.prefix))
            return 1
        row = [match.group("group"), match.group("kind"), name, master, "%.2f" % x, "%.2f" % y, orient]
        if used is not None:
            row.append(used.get(name, ""))
        rows.append(row)
    rows.sort(key=lambda row: (row[0], row[2]))

    with open(arguments.out, "w", newline="") as listing:
        writer = csv.writer(listing)
        writer.writerow(["group", "kind", "name", "cell", "x_um", "y_um", "orient"] + (["used"] if used is not None else []))
        writer.writerows(rows)

    kinds = {}
    for row in rows:
        kinds[row[1]] = kinds.get(row[1], 0) + 1
    groups = len({row[0] for row in rows})
    print("spare list: %d cells in %d groups, %s" % (
        len(rows), groups, ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items()))))
    if used is not None:
        taken = {}
        for row in rows:
            if row[7]:
                taken[row[1]] = taken.get(row[1], 0) + 1
        logic = sorted(kind for kind in kinds if kind not in TIES)
        print("spare list: %d used, %s" % (
            sum(taken.values()), ", ".join("%d %s" % (count, kind) for kind, count in sorted(taken.items()))))
        print("spare list: %d left, %s" % (
            sum(kinds[kind] - taken.get(kind, 0) for kind in logic),
            ", ".join("%d %s" % (kinds[kind] - taken.get(kind, 0), kind) for kind in logic)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
