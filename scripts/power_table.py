#!/usr/bin/env python3
"""Power of a sign-off power run, by part, unit, register group and clock gate."""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

# Transitions per second of clk, two a period, from the run's own figures
CLOCK_RATE = None

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
REPAIR_PREFIXES = ("rebuffer", "fanout", "hold", "input", "output", "load", "max", "split", "wire")

UNITS = [
    ("lanes", r"u_canceller\.g_lane\["),
    ("canceller", r"u_canceller\."),
    ("receive path", r"u_rx_path\."),
    ("NCO", r"u_nco\."),
    ("frequency loop", r"u_freq_loop\."),
    ("reference delay", r"u_ref_delay\."),
    ("capture", r"u_capture\."),
    ("register bank", r"u_regs\."),
    ("APB bridge", r"u_apb_bridge\."),
]


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "top"


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def read_power(path):
    cells = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                cells[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
    if not cells:
        fail(f"{path}: no instances")
    return cells


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line.strip())
            if not match:
                # the annotation loop that follows the table
                if line.startswith("foreach") or line.startswith(" ") or line.strip() == "}":
                    continue
                fail(f"{path}: unparsed line {line.strip()[:80]}")
            pin = match.group(1).replace("\\", "")
            rates[pin] = float(match.group(2))
    return rates


def read_netlist(path):
    """Instances with their output and input nets, from a flat Verilog netlist."""
    text = pathlib.Path(path).read_text()
    outputs = {}
    inputs = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        outputs[name] = set()
        inputs[name] = set()
        for pin, net in connection.findall(body):
            net = net.strip().lstrip("\\")
            if not net or pin in ("VDD", "VSS"):
                continue
            is_output = pin in OUTPUT_PINS or pin.startswith("A_DOUT")
            (outputs if is_output else inputs)[name].add(net)
    if not outputs:
        fail(f"{path}: no instances")
    return outputs, inputs


def part_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "fill"
    if "slgcp" in cell or "lgcp" in cell:
        return "clock gates"
    if name.startswith("clkbuf"):
        return "clock tree buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if re.match(r"sg13g2_s?df", cell) or "dlh" in cell or "dll" in cell:
        return "sequential"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run that ran the power check")
    parser.add_argument("--groups", type=int, default=30)
    args = parser.parse_args()
    run = pathlib.Path(args.run)
    global CLOCK_RATE
    try:
        period = json.loads((run / "report.json").read_text())["figures"]["period_clk_ns"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{run}: no period of clk in report.json ({error})")
    CLOCK_RATE = 2 / (period * 1e-9)

    cells = read_power(run / "power/instances.tsv")
    rates = read_activity(run / "activity/activity.tcl")
    outputs, inputs = read_netlist(run / "layout/final.pg.v")

    parts = collections.Counter()
    part_counts = collections.Counter()
    for name, (cell, power) in cells.items():
        part = part_of(name, cell)
        parts[part] += power
        part_counts[part] += 1

    # Logic goes to the unit of the nearest register, gate or SRAM that it feeds.
    label = {}
    for name, (cell, _) in cells.items():
        if part_of(name, cell) in ("sequential", "clock gates", "SRAMs"):
            label[name] = unit_of(name)
    frontier = list(label)
    while frontier:
        following = []
        driven_by = {}
        for name in frontier:
            for net in inputs.get(name, ()):
                driven_by.setdefault(net, label[name])
        for name, nets in outputs.items():
            if name in label or not nets:
                continue
            for net in nets:
                if net in driven_by:
                    label[name] = driven_by[net]
                    following.append(name)
                    break
        frontier = following

    units = collections.defaultdict(collections.Counter)
    for name, (cell, power) in cells.items():
        part = part_of(name, cell)
        if part in ("clock tree buffers",):
            continue
        units[label.get(name, "unplaced logic")][part] += power

    total = sum(parts.values())
    print(f"total {total:.1f} mW over {len(cells)} instances")
    print()
    print("part\tcells\tmW")
    for part, power in parts.most_common():
        if part == "fill":
            continue
        print(f"{part}\t{part_counts[part]}\t{power:.1f}")
    print()

    # Tree buffers behind a gate switch only when it is open.
    buffers = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, power) in cells.items():
        part = part_of(name, cell)
        if part == "clock tree buffers":
            rate = rates.get(f"{name}.X", rates.get(f"{name}.Y"))
            if rate is None:
                fail(f"no activity for the output of {name}")
            where = "clock tree, free-running" if rate >= 0.99 * CLOCK_RATE else "clock tree, behind a gate"
            buffers[(where, cell)][0] += 1
            buffers[(where, cell)][1] += power
        elif part == "repair buffers":
            buffers[("repair", cell)][0] += 1
            buffers[("repair", cell)][1] += power
    print("buffers\tcell\tcount\tmW")
    for (where, cell), (count, power) in sorted(buffers.items()):
        print(f"{where}\t{cell}\t{count}\t{power:.2f}")
    print()
    print("unit\tsequential\tclock gates\tcombinational\trepair buffers\tSRAMs\ttotal")
    for unit, counter in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print("\t".join([unit] + [f"{counter[part]:.1f}" for part in
                                   ("sequential", "clock gates", "combinational", "repair buffers", "SRAMs")]
                        + [f"{sum(counter.values()):.1f}"]))
    print()

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, power) in cells.items():
        if part_of(name, cell) != "sequential":
            continue
        clock = rates.get(f"{name}.CLK")
        if clock is None:
            fail(f"no clock activity for {name}")
        entry = groups[register_group(name)]
        entry[0] += 1
        entry[1] += power
        entry[2] += clock / CLOCK_RATE
    print("register group\tflops\tmW\tuW per flop\tclocked cycles")
    for group, (count, power, clocked) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]:
        print(f"{group}\t{count}\t{power:.2f}\t{power / count * 1e3:.2f}\t{clocked / count:.3f}")
    print()

    gates = collections.defaultdict(list)
    for name, (cell, power) in cells.items():
        if part_of(name, cell) != "clock gates":
            continue
        rate = rates.get(f"{name}.GCLK")
        if rate is None:
            fail(f"no activity for {name}.GCLK")
        gates[register_group(re.sub(r"\.u_cell$", "", name))].append((name, rate / CLOCK_RATE, power))
    print("clock gate\tgates\topen cycles (least, mean, most)\tmW")
    for group, members in sorted(gates.items()):
        opens = [open_fraction for _, open_fraction, _ in members]
        print(f"{group}\t{len(members)}\t{min(opens):.3f} {sum(opens) / len(opens):.3f} {max(opens):.3f}"
              f"\t{sum(power for _, _, power in members):.2f}")


if __name__ == "__main__":
    main()
