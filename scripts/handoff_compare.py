#!/usr/bin/env python3
"""Port arcs of the hand-off Liberty views held against flat timing of the routed block."""

import argparse
import re
import sys
from collections import defaultdict
from decimal import Decimal
from pathlib import Path

# The views keep 5 decimals in ns, a rounding of 0.01 ps. With both clock
# ports driven by the same ramp on the two sides, every arc at slow came within
# 1.6 ps, which is what the tool that wrote the views and the timer that reads
# them differ by in delay calculation and table interpolation. We allow 2 ps.
TOLERANCE_NS = Decimal("0.002")
SHOWN_FAULTS = 12

CHECK_KINDS = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
TABLE_TRANSITIONS = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class InputError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    if not Path(path).is_file():
        raise InputError(f"{path}: missing")
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            word = tokens[index]
            if word == "}":
                stack.pop()
                index += 1
            elif tokens[index + 1] == ":":
                end = tokens.index(";", index)
                stack[-1].attributes[word] = " ".join(unquote(token) for token in tokens[index + 2:end])
                index = end + 1
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index)
                arguments = [unquote(token) for token in tokens[index + 2:end] if token != ","]
                index = end + 1
                if index < len(tokens) and tokens[index] == "{":
                    group = Group(word, arguments)
                    stack[-1].children.append(group)
                    stack.append(group)
                    index += 1
                elif index < len(tokens) and tokens[index] == ";":
                    index += 1
            else:
                raise InputError(f"{path}: unexpected {word!r} in {stack[-1].kind}")
    except (IndexError, ValueError):
        raise InputError(f"{path}: ends inside a group or statement")
    if len(stack) != 1:
        raise InputError(f"{path}: {len(stack) - 1} groups left open")
    cells = [cell for library in root.groups("library") for cell in library.groups("cell")]
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, expected one")
    return root.groups("library")[0], cells[0]


def view_pins(library, cell):
    """Pins of the view by name with their direction, and the buses with their bit ranges."""
    widths = {group.arguments[0]: (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
              for group in library.groups("type")}
    pins = {}
    buses = []
    for bus in cell.groups("bus"):
        direction = bus.attributes.get("direction")
        buses.append((bus.arguments[0], direction, widths[bus.attributes["bus_type"]]))
        for pin in bus.groups("pin"):
            pins[pin.arguments[0]] = (pin, pin.attributes.get("direction", direction))
    for pin in cell.groups("pin"):
        pins[pin.arguments[0]] = (pin, pin.attributes.get("direction"))
    return pins, buses


def write_wrapper(view, out):
    library, cell = read_liberty(view)
    pins, buses = view_pins(library, cell)
    top = cell.arguments[0]
    ports = [(name, direction, f"[{first}:{last}] ") for name, direction, (first, last) in buses]
    ports += [(name, direction, "") for name, (_, direction) in pins.items() if "[" not in name]
    lines = [f"module {top}_wrapper ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"  {direction} {width}{name};" for name, direction, width in ports]
    lines.append(f"  {top} u_view ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def shorten(view, pin_name, table, by, out):
    """Copy of a view with the tables of one kind on one pin lowered, for the check's own test."""
    text = Path(view).read_text()
    start = text.find(f'pin("{pin_name}")')
    if start < 0:
        raise InputError(f"{view}: no pin {pin_name}")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break

    def lower(match):
        values = re.sub(r"-?\d+\.?\d*(?:[eE]-?\d+)?",
                        lambda number: f"{Decimal(number.group()) - Decimal(by):.5f}", match.group(2))
        return match.group(1) + values

    block, count = re.subn(rf"(\b{table}\(\w+\)\s*\{{\s*values)(\([^;]*\))", lower, text[start:end])
    if count == 0:
        raise InputError(f"{view}: pin {pin_name} has no {table} table")
    Path(out).write_text(text[:start] + block + text[end:])
    print(f"handoff_compare: {count} {table} tables of {pin_name} lowered by {by} ns in {out}")


def view_arcs(path):
    """Arcs that the view claims, as (port, kind, transition, related pin), and the groups left aside."""
    library, cell = read_liberty(path)
    if library.groups("mode_definition") or cell.groups("mode_definition"):
        raise InputError(f"{path}: the view defines modes, which this comparison does not read")
    pins, _ = view_pins(library, cell)
    arcs = set()
    aside = defaultdict(int)
    for name, (pin, direction) in pins.items():
        for timing in pin.groups("timing"):
            if "when" in timing.attributes or "mode" in timing.attributes:
                raise InputError(f"{path}: an arc of {name} holds under a condition, which this comparison "
                                 "does not read")
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            check = CHECK_KINDS.get(timing_type.split("_")[0])
            if check and direction == "input":
                kinds = [check]
            elif timing_type in DELAY_TYPES and direction == "output":
                kinds = ["max", "min"]
            else:
                aside[timing_type] += 1
                continue
            transitions = {TABLE_TRANSITIONS[table.kind] for table in timing.children
                           if table.kind in TABLE_TRANSITIONS}
            if not transitions:
                raise InputError(f"{path}: {timing_type} arc of {name} has no table")
            for kind in kinds:
                for transition in transitions:
                    arcs.add((name, kind, transition, related))
    return arcs, aside


def read_arcs(path):
    """Rows of one timing session: clocks, ports, commands left out and arcs."""
    session = {"clock": {}, "port": {}, "left_out": [], "arc": {}}
    if not Path(path).is_file():
        raise InputError(f"{path}: missing")
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 4:
            session["clock"][fields[1]] = fields[2]
        elif fields[0] == "port" and len(fields) == 3:
            session["port"][fields[1]] = fields[2]
        elif fields[0] == "left_out" and len(fields) == 2:
            session["left_out"].append(fields[1])
        elif fields[0] == "arc" and len(fields) == 9:
            port, kind, transition, clock, end_type, slack, period, other = fields[1:]
            key = (port, kind, transition, clock)
            row = {"end_type": end_type, "slack": Decimal(slack), "period": Decimal(period), "other": other}
            if key not in session["arc"] or row["slack"] < session["arc"][key]["slack"]:
                session["arc"][key] = row
        else:
            raise InputError(f"{path}: unparsed line {line!r}")
    if not session["clock"] or not session["port"] or not session["arc"]:
        raise InputError(f"{path}: no clocks, ports or arcs")
    return session


def arc_value(kind, row):
    """The arc in the view's own terms: setup or hold time, or clock to output."""
    if kind in ("setup", "max"):
        return row["period"] - row["slack"]
    if kind == "hold":
        return -row["slack"]
    return row["slack"]


def arc_name(port, kind, transition, clock):
    return f"{port} {kind} {transition} ({clock})"


def compare_case(mode, lib, flat_path, view_path):
    """Differences of one mode and corner, and the faults found as (fault, arc, detail)."""
    flat = read_arcs(flat_path)
    view = read_arcs(view_path)
    claimed, aside = view_arcs(lib)
    faults = []

    for port in sorted(set(flat["port"].items()) ^ set(view["port"].items())):
        faults.append(("port differs", port[0], f"{port[1]} on the {'flat' if port in flat['port'].items() else 'view'} "
                       "side only"))

    differences = []
    for key in sorted(set(flat["arc"]) | set(view["arc"])):
        if key not in view["arc"]:
            faults.append(("no view arc", arc_name(*key), f"flat ends at {flat['arc'][key]['other']}"))
        elif key not in flat["arc"]:
            faults.append(("no flat arc", arc_name(*key), "the view side times it, flat timing does not"))
        elif flat["arc"][key]["end_type"] == "path_delay":
            faults.append(("path delay", arc_name(*key), f"flat ends in a path delay bound at {flat['arc'][key]['other']}"))
        else:
            flat_row, view_row = flat["arc"][key], view["arc"][key]
            differences.append((view_row["slack"] - flat_row["slack"], key, arc_value(key[1], flat_row),
                                arc_value(key[1], view_row), flat_row["other"]))

    timed = {(port, kind, transition, view["clock"].get(clock, clock))
             for port, kind, transition, clock in view["arc"]}
    for arc in sorted(claimed - timed):
        faults.append(("view arc untimed", arc_name(*arc), f"no {mode} constraint reaches it"))
    for arc in sorted(timed - claimed):
        faults.append(("not in view", arc_name(*arc), f"timed on the view side but not in {lib}"))
    for difference, key, flat_value, view_value, other in sorted(differences, key=lambda item: -item[0]):
        if difference > TOLERANCE_NS:
            faults.append(("optimistic", arc_name(*key), f"by {difference * 1000:.1f} ps: view {view_value:.4f} ns, "
                           f"flat {flat_value:.4f} ns through {other}"))
    if not differences:
        raise InputError(f"{flat_path} and {view_path}: no arc found on both sides")
    return {"differences": differences, "faults": faults, "aside": dict(aside), "left_out": view["left_out"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a Verilog wrapper with the ports of a view")
    wrapper.add_argument("--view", required=True)
    wrapper.add_argument("--out", required=True)
    lowered = commands.add_parser("shorten", help="copy a view with the tables of one kind on one pin lowered")
    lowered.add_argument("--view", required=True)
    lowered.add_argument("--pin", required=True)
    lowered.add_argument("--table", default="cell_rise")
    lowered.add_argument("--by", default="0.1")
    lowered.add_argument("--out", required=True)
    compare = commands.add_parser("compare", help="compare the views with flat timing")
    compare.add_argument("--case", nargs=5, action="append", required=True,
                         metavar=("MODE", "CORNER", "LIB", "FLAT", "VIEW"))
    compare.add_argument("--covered", nargs="+", required=True,
                         help="modes that the views were written in")
    compare.add_argument("--table", help="tab-separated table of the largest differences")
    compare.add_argument("--differences", help="tab-separated list of every compared arc")
    compare.add_argument("--faults", help="sorted list of the faults of covered modes, with mode, corner, fault and arc")
    options = parser.parse_args()

    try:
        if options.command == "wrapper":
            write_wrapper(options.view, options.out)
            return 0
        if options.command == "shorten":
            shorten(options.view, options.pin, options.table, options.by, options.out)
            return 0

        missing = set(options.covered) - {case[0] for case in options.case}
        if missing:
            raise InputError(f"no case of {', '.join(sorted(missing))}, which the views were written in")
        table = [["mode", "corner", "direction", "ps", "arc", "flat ns", "view ns", "flat path"]]
        every = []
        counted = set()
        uncovered = []
        for mode, corner, lib, flat_path, view_path in options.case:
            result = compare_case(mode, lib, flat_path, view_path)
            covered = mode in options.covered
            if not covered and mode not in uncovered:
                uncovered.append(mode)
            differences = sorted(result["differences"], key=lambda item: item[0])
            for direction, (difference, key, flat_value, view_value, other) in (("optimistic", differences[-1]),
                                                                              ("pessimistic", differences[0])):
                table.append([mode, corner, direction, f"{difference * 1000:+.1f}", arc_name(*key),
                              f"{flat_value:.4f}", f"{view_value:.4f}", other])
            every += [[mode, corner, arc_name(*key), f"{flat_value:.5f}", f"{view_value:.5f}",
                       f"{difference * 1000:+.2f}", other]
                      for difference, key, flat_value, view_value, other in result["differences"]]
            aside = ", ".join(f"{count} {kind}" for kind, count in sorted(result["aside"].items())) or "none"
            left_out = ", ".join(sorted(set(result["left_out"]))) or "none"
            print(f"handoff_compare: {mode} {corner}{'' if covered else ' (mode not covered by the views)'}: "
                  f"{len(result['differences'])} arcs compared, {len(result['faults'])} faults; "
                  f"not compared: {aside}; left out on the view side: {left_out}")
            for row in table[-2:]:
                print(f"  largest {row[2]}: {row[3]} ps at {row[4]}, flat {row[5]} ns, view {row[6]} ns")
            for number, (fault, arc, detail) in enumerate(result["faults"]):
                if number < SHOWN_FAULTS:
                    print(f"  {'FAIL' if covered else 'not covered'}: {fault}: {arc}: {detail}")
                if covered:
                    counted.add((mode, corner, fault, arc))
            if len(result["faults"]) > SHOWN_FAULTS:
                print(f"  and {len(result['faults']) - SHOWN_FAULTS} more faults")

        if options.table:
            Path(options.table).write_text("\n".join("\t".join(row) for row in table) + "\n")
        if options.differences:
            Path(options.differences).write_text("\n".join("\t".join(row) for row in every) + "\n")
        if options.faults:
            Path(options.faults).write_text("".join("\t".join(fault) + "\n" for fault in sorted(counted)))
    except (InputError, KeyError) as error:
        print(f"handoff_compare: {type(error).__name__}: {error}", file=sys.stderr)
        return 2

    for mode in uncovered:
        print(f"handoff_compare: the views do not cover {mode}. They carry no mode or condition and were "
              f"written in {' and '.join(options.covered)}, so {mode} was compared for information only.")
    print(f"handoff_compare: {'FAIL' if counted else 'PASS'} at a tolerance of {TOLERANCE_NS * 1000:.1f} ps, "
          f"{len(counted)} faults in {' and '.join(options.covered)}")
    return 1 if counted else 0


if __name__ == "__main__":
    sys.exit(main())
