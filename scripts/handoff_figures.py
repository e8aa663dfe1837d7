#!/usr/bin/env python3
"""Tables of the hand-off timing, held against the sign-off run's worst slack."""

import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.005
INTERFACES = ["rx", "tx", "fw_in", "fw_out", "apb_in", "apb_out"]
CORNERS = ["slow", "typ", "fast"]


def read_figures(path):
    figures = {"port": {}, "clock": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            figures[fields[1]] = float(fields[2])
        elif fields[0] == "port" and len(fields) == 5:
            figures["port"][(fields[1], fields[2])] = (float(fields[3]), fields[4])
        elif fields[0] == "clock" and len(fields) == 7:
            figures["clock"][(fields[1], fields[2])] = [float(value) for value in fields[3:6]] + [int(fields[6])]
        else:
            raise ValueError(f"{path}: unparsed line {line!r}")
    for key in ("setup", "hold"):
        if key not in figures:
            raise ValueError(f"{path}: no worst {key} slack")
    return figures


def signoff_slack(report, check, mode, corner):
    pattern = re.compile(rf"^{check}_slack_{mode}_{corner}_.*_ns$")
    keys = [key for key in report["figures"] if pattern.match(key)]
    if len(keys) != 1:
        raise ValueError(f"sign-off report has {len(keys)} figures for {check} in {mode} at {corner}")
    return report["figures"][keys[0]]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--out", required=True, help="tables in reStructuredText")
    parser.add_argument("figures", nargs="+", help="MODE_CORNER.tsv of each session")
    arguments = parser.parse_args()

    try:
        report = json.loads(Path(arguments.signoff).read_text())
        sessions = {}
        for path in arguments.figures:
            mode, corner = Path(path).stem.split("_")
            sessions[(mode, corner)] = read_figures(path)
        modes = sorted({mode for mode, _ in sessions}, key=["func", "shift"].index)

        misses = []
        slack_rows = []
        for mode in modes:
            for corner in CORNERS:
                figures = sessions[(mode, corner)]
                row = [mode, corner]
                for check in ("setup", "hold"):
                    reference = signoff_slack(report, check, mode, corner)
                    difference = figures[check] - reference
                    if abs(difference) > TOLERANCE_NS:
                        misses.append(f"{check} in {mode} at {corner}: {figures[check]:.4f} ns "
                                      f"against sign-off's {reference:.4f} ns")
                    row += [f"{figures[check]:.3f}", f"{reference:.3f}", f"{difference * 1000:+.1f}"]
                slack_rows.append(row)

        port_rows = []
        for interface in INTERFACES:
            for check in ("setup", "hold"):
                row = [interface, check]
                for mode in modes:
                    for corner in CORNERS:
                        row.append(f"{sessions[(mode, corner)]['port'][(interface, check)][0]:.3f}")
                port_rows.append(row)

        clock_rows = []
        for clock, group in (("clk", "all"), ("clk", "fw_out"), ("clk", "fw_in"), ("apb_clk", "all")):
            row = [clock, group]
            for corner in CORNERS:
                low, high, skew, count = sessions[("func", corner)]["clock"][(clock, group)]
                row += [f"{low:.3f}", f"{high:.3f}", f"{skew:.3f}"]
            row.append(str(count))
            clock_rows.append(row)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"handoff_figures: {type(error).__name__}: {error}", file=sys.stderr)
        return 1

    text = ["Worst slack (ns) of the hand-off views against sign-off, difference in ps", "",
            table(["mode", "corner", "setup", "sign-off", "ps", "hold", "sign-off", "ps"], slack_rows),
            "Worst slack (ns) of each interface", "",
            table(["interface", "check"] + [f"{mode} {corner}" for mode in modes for corner in CORNERS], port_rows),
            "Clock insertion delay (ns) without derates, functional mode", "",
            table(["clock", "sinks"] + [f"{corner} {word}" for corner in CORNERS for word in ("min", "max", "skew")]
                  + ["count"], clock_rows)]
    Path(arguments.out).write_text("\n".join(text))
    print(Path(arguments.out).read_text())
    if misses:
        for miss in misses:
            print(f"handoff_figures: more than {TOLERANCE_NS * 1000:.0f} ps off: {miss}", file=sys.stderr)
        return 1
    print(f"handoff_figures: {len(slack_rows)} sessions within {TOLERANCE_NS * 1000:.0f} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
