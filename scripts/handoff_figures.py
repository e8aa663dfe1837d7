#!/usr/bin/env python3
"""Figure tables of the hand-off views, held against the sign-off run's worst slack."""

import argparse
import json
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

TOLERANCE_NS = Decimal("0.005")
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
CORNER_WORDS = {"slow": "slow", "typ": "typical", "fast": "fast"}
INTERFACES = [("rx", "``rx``"), ("tx", "``tx``"), ("fw_in", "``fw_in``"), ("fw_out", "``fw_out``"),
              ("apb_in", "APB inputs"), ("apb_out", "APB outputs")]
CLOCKS = ["clk", "apb_clk"]
# Budget of each frequency-word port, from the statement of work
FW_BUDGET = Decimal("4.0")

# Each part starts after its marker comment, which the integration notes name
# in their include directives.
PARTS = ["reference pins", "sign-off", "antenna", "clocks", "interfaces", "frequency word"]


class InputError(Exception):
    pass


def rounded(value, places=3):
    """Half-up rounding of an exact figure, so 0.2885 is written as 0.289."""
    return str(Decimal(value).quantize(Decimal(1).scaleb(-places), rounding=ROUND_HALF_UP))


def read_figures(path):
    figures = {"port": {}, "clock": {}, "reference": {}, "uncertainty": {}, "period": None}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            figures[fields[1]] = Decimal(fields[2])
        elif fields[0] == "port" and len(fields) == 5:
            figures["port"][(fields[1], fields[2])] = Decimal(fields[3])
        elif fields[0] == "clock" and len(fields) == 8:
            low, high, skew, mean = (Decimal(value) for value in fields[3:7])
            figures["clock"][(fields[1], fields[2])] = {"min": low, "max": high, "skew": skew, "mean": mean,
                                                        "count": int(fields[7])}
        elif fields[0] == "reference" and len(fields) == 4:
            figures["reference"][fields[1]] = (fields[2], Decimal(fields[3]))
        elif fields[0] == "uncertainty" and len(fields) == 4 and fields[1] == "clk":
            figures["uncertainty"][fields[2]] = Decimal(fields[3])
        elif fields[0] == "period" and len(fields) == 3 and fields[1] == "clk":
            figures["period"] = Decimal(fields[2])
        else:
            raise InputError(f"{path}: unparsed line {line!r}")
    if figures["period"] is None:
        raise InputError(f"{path}: no period of clk")
    if not Decimal(1) <= figures["period"] <= Decimal(100):
        raise InputError(f"{path}: period of clk {figures['period']} is not in ns")
    for key in ("setup", "hold"):
        if key not in figures:
            raise InputError(f"{path}: no worst {key} slack")
        if key not in figures["uncertainty"]:
            raise InputError(f"{path}: no {key} uncertainty of clk")
    for interface, _ in INTERFACES:
        for check in ("setup", "hold"):
            if (interface, check) not in figures["port"]:
                raise InputError(f"{path}: no {check} slack at {interface}")
    for key in [(clock, "all") for clock in CLOCKS] + [("clk", "fw_out"), ("clk", "fw_in")]:
        if key not in figures["clock"]:
            raise InputError(f"{path}: no insertion delay of {key[0]} at {key[1]}")
    for clock in CLOCKS:
        if clock not in figures["reference"]:
            raise InputError(f"{path}: no reference pin of {clock}")
    return figures


def signoff_slack(report, check, mode, corner):
    pattern = re.compile(rf"^{check}_slack_{mode}_{corner}_.*_ns$")
    keys = [key for key in report["figures"] if pattern.match(key)]
    if len(keys) != 1:
        raise InputError(f"sign-off report has {len(keys)} figures for {check} in {mode} at {corner}")
    return Decimal(str(report["figures"][keys[0]]))


def read_antenna_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "gate_um2", "diff_um2", "metal_um2", "cell_pins"]:
        raise InputError(f"{path}: not an antenna table")
    pins = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise InputError(f"{path}: unparsed line {line!r}")
        pins[fields[0]] = {"gate": Decimal(fields[1]), "diff": Decimal(fields[2]), "metal": Decimal(fields[3]),
                           "cells": fields[4].split()}
    if not pins:
        raise InputError(f"{path}: no pin")
    return pins


def read_abstract_pins(path):
    """Direction and metal layers of every signal pin of the block's abstract."""
    pins = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "layers": []}
        elif name and words[:2] == ["END", name]:
            name = None
        elif name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1]
        elif name and words[:1] == ["ANTENNAPARTIALMETALAREA"] and "LAYER" in words:
            pins[name]["layers"].append(words[words.index("LAYER") + 1])
    return pins


def read_technology(path):
    """Routing layers in order, and the width and cumulative gate-area ratio of Metal2."""
    text = Path(path).read_text()
    layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING\s*;", text, re.M)
    match = re.search(r"^LAYER Metal2\s*$(.*?)^END Metal2\s*$", text, re.S | re.M)
    if not layers or not match:
        raise InputError(f"{path}: no routing layers or no Metal2")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(1), re.M)
    ratio = re.search(r"^\s*ANTENNACUMAREARATIO\s+([\d.]+)\s*;", match.group(1), re.M)
    if not width or not ratio:
        raise InputError(f"{path}: no width or cumulative antenna ratio on Metal2")
    return layers, Decimal(width.group(1)), Decimal(ratio.group(1))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def value_range(values, places):
    low, high = min(values), max(values)
    if rounded(low, places) == rounded(high, places):
        return rounded(low, places)
    return f"{rounded(low, places)} to {rounded(high, places)}"


def metal_range(names, antenna):
    text = value_range([antenna[name]["metal"] for name in names], 1)
    if " to " not in text:
        return text
    most = max(sorted(names), key=lambda name: antenna[name]["metal"])
    return f"{text} (most on ``{most}``)"


def slack_part(report, sessions, modes):
    misses = []
    rows = []
    for mode in modes:
        for corner in CORNERS:
            figures = sessions[(mode, corner)]
            row = [f"``{mode}``", CORNER_WORDS[corner]]
            for check in ("setup", "hold"):
                reference = signoff_slack(report, check, mode, corner)
                difference = figures[check] - reference
                if abs(difference) > TOLERANCE_NS:
                    misses.append(f"{check} in {mode} at {corner}: {figures[check]} ns "
                                  f"against sign-off's {reference} ns")
                picoseconds = Decimal(rounded(difference * 1000, 1))
                row += [rounded(figures[check]), rounded(reference), f"{picoseconds:+}" if picoseconds else "0.0"]
            rows.append(row)
    text = table(["mode", "corner", "setup", "sign-off setup", "difference (ps)",
                  "hold", "sign-off hold", "difference (ps)"], rows)
    return text, misses, len(rows)


def reference_part(sessions):
    rows = []
    for clock in CLOCKS:
        pins = {sessions[("func", corner)]["reference"][clock][0] for corner in CORNERS}
        if len(pins) != 1:
            raise InputError(f"the corners name {len(pins)} reference pins for {clock}")
        row = [f"``{clock}``", f"``{pins.pop()}``"]
        offsets = []
        for corner in CORNERS:
            arrival = sessions[("func", corner)]["reference"][clock][1]
            mean = sessions[("func", corner)]["clock"][(clock, "all")]["mean"]
            offsets.append(abs(arrival - mean))
            row.append(f"{rounded(mean)} ns")
        row.append(f"{rounded(max(offsets) * 1000, 1)}")
        rows.append(row)
    return table(["clock", "reference pin", "slow", "typical", "fast", "pin from mean (ps)"], rows)


def antenna_part(antenna, abstract, technology):
    layer_order, metal2_width, metal_ratio = technology
    for name in antenna:
        if name not in abstract or abstract[name]["direction"] not in ("INPUT", "OUTPUT"):
            raise InputError(f"pin {name} of the antenna table has no direction in the abstract")
    groups = [
        ("inputs read inside", [name for name, pin in antenna.items()
                                if abstract[name]["direction"] == "INPUT" and pin["cells"]]),
        ("inputs not read", [name for name, pin in antenna.items()
                             if abstract[name]["direction"] == "INPUT" and not pin["cells"]]),
        ("outputs", [name for name, pin in antenna.items() if abstract[name]["direction"] == "OUTPUT"]),
    ]
    rows = []
    for label, names in groups:
        if not names:
            continue
        pins = [antenna[name] for name in names]
        counts = [len(pin["cells"]) for pin in pins]
        masters = sorted({cell.split("/")[0] for pin in pins for cell in pin["cells"]})
        top_layers = {}
        for name in names:
            layers = abstract[name]["layers"]
            unknown = [layer for layer in layers if layer not in layer_order]
            if unknown:
                raise InputError(f"pin {name} has metal on {unknown}, which are no routing layers")
            top = max(layers, key=layer_order.index) if layers else "none"
            top_layers.setdefault(top, []).append(name)
        layer_words = []
        for layer, members in sorted(top_layers.items(), key=lambda item: -len(item[1])):
            if len(members) <= 3 and len(top_layers) > 1:
                layer_words.append(f"{layer} ({', '.join(f'``{name}``' for name in sorted(members))})")
            else:
                layer_words.append(f"{layer} ({len(members)} pins)")
        rows.append([label, str(len(names)), value_range(counts, 0),
                     ", ".join(f"``{master}``" for master in masters) or "none",
                     value_range([pin["gate"] for pin in pins], 4),
                     value_range([pin["diff"] for pin in pins], 4),
                     metal_range(names, antenna),
                     ", ".join(layer_words)])
    text = table(["pins", "count", "cell pins on the net", "cells", "gate area (um2)", "diffusion area (um2)",
                  "metal inside (um2)", "highest metal layer"], rows)

    # Input with the least room for chip metal
    read = [name for name in groups[0][1] if antenna[name]["diff"] == 0]
    if read:
        room = {name: metal_ratio * antenna[name]["gate"] - antenna[name]["metal"] for name in read}
        tightest = min(sorted(room), key=lambda name: room[name])
        pin = antenna[tightest]
        text += (f"\nThe input with the least room is ``{tightest}``, with {rounded(pin['gate'], 4)} um2 of gate "
                 f"and {rounded(pin['metal'], 1)} um2 of metal inside. At {metal_ratio} times the gate "
                 f"area it leaves {rounded(room[tightest], 1)} um2 of chip metal, about "
                 f"{rounded(room[tightest] / metal2_width, 0)} um of Metal2 at its minimum width.\n")
    else:
        text += "\nEvery input that the block reads has diffusion inside.\n"
    return text


def clock_part(sessions):
    rows = []
    for clock in CLOCKS:
        row = [f"``{clock}``", f"{sessions[('func', 'slow')]['clock'][(clock, 'all')]['count']:,}"]
        for corner in CORNERS:
            figures = sessions[("func", corner)]["clock"][(clock, "all")]
            row += [rounded(figures["min"]), rounded(figures["max"]), rounded(figures["skew"])]
        rows.append(row)
    header = ["clock", "sinks"] + [f"{CORNER_WORDS[corner]} {word}" for corner in CORNERS
                                   for word in ("min", "max", "skew")]
    return table(header, rows)


def interface_part(sessions, modes):
    rows = []
    for interface, label in INTERFACES:
        for check in ("setup", "hold"):
            row = [label, check]
            for mode in modes:
                for corner in CORNERS:
                    row.append(rounded(sessions[(mode, corner)]["port"][(interface, check)]))
            rows.append(row)
    return table(["interface", "check"] + [f"{mode} {CORNER_WORDS[corner]}" for mode in modes
                                           for corner in CORNERS], rows)


def frequency_word_part(sessions):
    rows = []
    windows = {}
    allowances = {}
    uncertainties = {}
    for corner in CORNERS:
        figures = sessions[("func", corner)]
        reference = figures["clock"][("clk", "all")]["mean"]
        launch = figures["clock"][("clk", "fw_out")]
        capture = figures["clock"][("clk", "fw_in")]
        setup = figures["uncertainty"]["setup"]
        hold = figures["uncertainty"]["hold"]
        uncertainties[corner] = (setup, hold)
        # Each block keeps its own budget at its frequency-word port, so the
        # wire between them gets what the two budgets leave of the period.
        windows[corner] = (figures["port"][("fw_out", "setup")] + figures["port"][("fw_in", "setup")] + setup
                           + 2 * FW_BUDGET - figures["period"])
        allowances[corner] = figures["port"][("fw_out", "hold")] + figures["port"][("fw_in", "hold")] + hold
        rows.append([CORNER_WORDS[corner], rounded(reference),
                     f"{rounded(launch['min'])} to {rounded(launch['max'])}",
                     f"{rounded(capture['min'])} to {rounded(capture['max'])}",
                     rounded(launch["max"] - reference), rounded(capture["min"] - reference),
                     rounded(windows[corner], 2), rounded(allowances[corner], 2)])
    if len(set(uncertainties.values())) != 1:
        raise InputError("the clock uncertainty of clk differs between the corners")
    setup, hold = uncertainties["slow"]
    text = table(["corner", "reference", "``fw_out`` registers", "``fw_in`` registers", "driving side loses",
                  "receiving side gains", "setup window for the wire", "hold skew allowance"], rows)
    text += (f"\nThe sessions measured {rounded(setup, 2)} ns of setup and {rounded(hold, 2)} ns of hold "
             f"uncertainty on ``clk``. The setup window at the slow corner is {rounded(windows['slow'], 2)} ns, "
             f"and at the fast corner the receiving ``clk`` pin may be clocked up to "
             f"{rounded(allowances['fast'], 2)} ns after the driving one.\n")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--out", required=True, help="figure tables in reStructuredText")
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--commit", required=True, help="commit of the layout")
    parser.add_argument("--antenna", required=True, help="antenna table of the abstract's pins")
    parser.add_argument("--abstract", required=True, help="the block's LEF abstract")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    parser.add_argument("figures", nargs="+", help="MODE_CORNER.tsv of each session")
    arguments = parser.parse_args()

    try:
        if not arguments.run.strip() or not arguments.commit.strip():
            raise InputError("the sign-off run and the layout's commit must both be named")
        report = json.loads(Path(arguments.signoff).read_text())
        sessions = {}
        for path in arguments.figures:
            mode, corner = Path(path).stem.split("_")
            if mode not in MODES or corner not in CORNERS:
                raise InputError(f"{path}: no mode and corner in the file name")
            sessions[(mode, corner)] = read_figures(path)
        modes = [mode for mode in MODES if any((mode, corner) in sessions for corner in CORNERS)]
        for mode in modes:
            for corner in CORNERS:
                if (mode, corner) not in sessions:
                    raise InputError(f"no figures of {mode} at {corner}")
        if "func" not in modes:
            raise InputError("no figures of the functional mode")

        slack_text, misses, count = slack_part(report, sessions, modes)
        parts = [reference_part(sessions), slack_text,
                 antenna_part(read_antenna_table(arguments.antenna), read_abstract_pins(arguments.abstract),
                              read_technology(arguments.tech_lef)),
                 clock_part(sessions), interface_part(sessions, modes), frequency_word_part(sessions)]
    except (OSError, InputError, ValueError, KeyError, ArithmeticError, json.JSONDecodeError) as error:
        print(f"handoff_figures: {type(error).__name__}: {error}", file=sys.stderr)
        return 1

    text = [f"Generated by ``make handoff-doc`` from the layout of commit ``{arguments.commit}`` "
            f"and sign-off run {arguments.run}.", ""]
    for name, part in zip(PARTS, parts):
        text += [f".. part: {name}", "", part]
    Path(arguments.out).write_text("\n".join(text))
    print(Path(arguments.out).read_text())
    if misses:
        for miss in misses:
            print(f"handoff_figures: more than {TOLERANCE_NS * 1000:.0f} ps off: {miss}", file=sys.stderr)
        return 1
    print(f"handoff_figures: {count} sessions within {TOLERANCE_NS * 1000:.0f} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
