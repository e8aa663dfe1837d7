#!/usr/bin/env python3
"""Latency table from the workload runs of the RTL and the netlists."""

import argparse
import re
import sys

LATENCY = re.compile(r"^latency at spacing (\d+): (\d+) to (\d+) cycles over (\d+) samples$")
IMPULSE = re.compile(r"^impulse section \d+: .* at (\d+)-cycle spacing, (\d+) cycles$")
FIGURE = re.compile(r"^FIGURE (latency_cycles|ref_to_cancel_cycles) (\d+)$")
SPACINGS = (8, 9)


def read_run(path):
    """Figures of one log; a missing line or a failed run stops the table."""
    with open(path) as log:
        lines = [line.rstrip("\n") for line in log]
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        sys.exit(f"{path}: the run did not pass")

    figures = {}
    for line in lines:
        match = LATENCY.match(line)
        if match:
            spacing, lowest, highest, count = map(int, match.groups())
            if spacing in SPACINGS:
                if lowest != highest or count == 0:
                    sys.exit(f"{path}: latency at spacing {spacing} is not one figure: {line}")
                figures[("latency", spacing)] = lowest
        match = IMPULSE.match(line)
        if match:
            spacing, cycles = map(int, match.groups())
            figures[("reference", spacing)] = cycles
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))

    for kind in ("latency", "reference"):
        for spacing in SPACINGS:
            if (kind, spacing) not in figures:
                sys.exit(f"{path}: no {kind} figure at spacing {spacing}")
    for name in ("latency_cycles", "ref_to_cancel_cycles"):
        if name not in figures:
            sys.exit(f"{path}: no FIGURE {name}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=LOG for each design")
    args = parser.parse_args()

    header = ("design", "rx to tx, 8", "rx to tx, 9", "ref to cancel, 8", "ref to cancel, 9", "log")
    rows = []
    for run in args.runs:
        name, _, path = run.partition("=")
        figures = read_run(path)
        rows.append((name,
                     *(str(figures[("latency", spacing)]) for spacing in SPACINGS),
                     *(str(figures[("reference", spacing)]) for spacing in SPACINGS),
                     path))

    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
