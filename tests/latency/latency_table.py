#!/usr/bin/env python3
"""Latency table from the workload runs and the 15.36 MSps stream runs of the RTL and the netlists."""

import argparse
import os
import re
import sys

LATENCY = re.compile(r"^latency at spacing (\d+)( or more)?: (-?\d+) to (-?\d+) cycles over (\d+) samples$")
IMPULSE = re.compile(r"^impulse section \d+: .* at (\d+)-cycle spacing, (-?\d+) cycles$")
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")
SECTION = re.compile(r"^sustained section: samples (\d+) to (\d+)$")
SPACINGS = (8, 9)

# specification limits in core cycles
RX_TO_TX_LIMIT = 8
REF_TO_CANCEL_LIMIT = 24

# 15.36 MSps on the 7.0 ns clock
STREAM_PERIOD_NS = 7.0
STREAM_SPACING = 1000.0 / STREAM_PERIOD_NS / 15.36


def read_log(path):
    """Lines of a passing run; a missing log or a failed run stops the table."""
    try:
        with open(path) as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        sys.exit(f"{path}: the run did not pass")
    return lines


def spacing_lines(path, lines):
    """Latency by spacing as {spacing: (lowest, highest, count)}, the longer gaps under SPACING + 2."""
    groups = {}
    for line in lines:
        match = LATENCY.match(line)
        if match:
            spacing, _, lowest, highest, count = match.groups()
            groups[int(spacing)] = (int(lowest), int(highest), int(count))
    for spacing in (8, 9, 10):
        if spacing not in groups:
            sys.exit(f"{path}: no latency line for spacing {spacing}")
    return groups


def one_figure(path, groups, spacing):
    lowest, highest, count = groups[spacing]
    if count == 0 or lowest != highest:
        sys.exit(f"{path}: latency at spacing {spacing} is not one figure ({lowest} to {highest} over {count})")
    return lowest


def figures_of(path, lines):
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for name in ("latency_cycles", "ref_to_cancel_cycles"):
        if name not in figures:
            sys.exit(f"{path}: no FIGURE {name}")
    return figures


def read_workload(path):
    """Latencies of the workload at 8-cycle and 9-cycle spacing."""
    lines = read_log(path)
    groups = spacing_lines(path, lines)
    figures_of(path, lines)
    result = {}
    for spacing in SPACINGS:
        result[("rx", spacing)] = one_figure(path, groups, spacing)
    for line in lines:
        match = IMPULSE.match(line)
        if match and int(match.group(1)) in SPACINGS:
            result[("ref", int(match.group(1)))] = int(match.group(2))
    for spacing in SPACINGS:
        if ("ref", spacing) not in result:
            sys.exit(f"{path}: no impulse section at {spacing}-cycle spacing")
    return result


def read_stream(path):
    """Latencies of the converter stream, which has gaps of 9 and 10 cycles only."""
    lines = read_log(path)
    groups = spacing_lines(path, lines)
    figures = figures_of(path, lines)

    # The stream must be the converter's on the 7.0 ns clock and not the
    # workload, whose 8-cycle spacing would give a lower figure.
    if groups[8][2] != 0:
        sys.exit(f"{path}: {groups[8][2]} samples at 8-cycle spacing, so this is not the 15.36 MSps stream")
    rates = [one_figure(path, groups, spacing) for spacing in (9, 10)]
    section = next(filter(None, map(SECTION.match, lines)), None)
    names = ("cycles_per_sample", "sustained_start_ns", "sustained_end_ns")
    if section is None or any(name not in figures for name in names):
        sys.exit(f"{path}: no sustained section figures")
    cycles_per_sample = figures["cycles_per_sample"]
    if abs(cycles_per_sample - STREAM_SPACING) > 0.01:
        sys.exit(f"{path}: {cycles_per_sample:.3f} cycles a sample, expected {STREAM_SPACING:.3f} for 15.36 MSps")

    # The section runs from the first arrival to the last departure, which
    # is the departures' span plus the receive-to-transmit latency.
    samples = int(section.group(2)) - int(section.group(1))
    cycles = cycles_per_sample * samples + figures["latency_cycles"]
    period = (figures["sustained_end_ns"] - figures["sustained_start_ns"]) / cycles
    if abs(period - STREAM_PERIOD_NS) > 0.01:
        sys.exit(f"{path}: clk period {period:.3f} ns, expected {STREAM_PERIOD_NS} ns")

    impulses = [int(match.group(2)) for match in map(IMPULSE.match, lines) if match]
    if not impulses:
        sys.exit(f"{path}: no impulse section")
    worst = int(figures["ref_to_cancel_cycles"])
    if worst != max(impulses):
        sys.exit(f"{path}: FIGURE ref_to_cancel_cycles {worst}, but the worst impulse section gives {max(impulses)}")
    return {"rx": rates, "ref": worst, "impulses": impulses}


def span(values):
    return str(min(values)) if min(values) == max(values) else f"{min(values)} to {max(values)}"


def pairs(runs, what):
    result = {}
    for run in runs:
        name, separator, path = run.partition("=")
        if not separator or not name or not path:
            sys.exit(f"{what} {run}: expected NAME=LOG")
        result[name] = path
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=LOG of the workload for each design")
    parser.add_argument("--stream", action="append", default=[], help="NAME=LOG of the 15.36 MSps stream")
    args = parser.parse_args()
    workloads = pairs(args.runs, "workload")
    streams = pairs(args.stream, "stream")
    if set(workloads) != set(streams):
        sys.exit(f"designs with a workload log {sorted(workloads)} and with a stream log {sorted(streams)} differ")

    header = ("design", "rx to tx, 8", "rx to tx, 9", "rx to tx, 15.36 MSps",
              "ref to cancel, 8", "ref to cancel, 9", "ref to cancel, 15.36 MSps", "logs")
    rows = []
    misses = []
    for name, path in workloads.items():
        workload = read_workload(path)
        stream = read_stream(streams[name])
        rx = [workload[("rx", spacing)] for spacing in SPACINGS] + stream["rx"]
        ref = [workload[("ref", spacing)] for spacing in SPACINGS] + [stream["ref"]]
        if max(rx) > RX_TO_TX_LIMIT:
            misses.append(f"{name}: receive to transmit {max(rx)} cycles, limit {RX_TO_TX_LIMIT}")
        if max(ref) > REF_TO_CANCEL_LIMIT:
            misses.append(f"{name}: reference to cancellation {max(ref)} cycles, limit {REF_TO_CANCEL_LIMIT}")
        folders = sorted({os.path.dirname(path), os.path.dirname(streams[name])})
        rows.append((name, *map(str, rx[:2]), span(stream["rx"]), *map(str, ref[:2]),
                     f"{stream['ref']} ({span(stream['impulses'])} over {len(stream['impulses'])} impulses)",
                     " ".join(folders)))

    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if misses:
        print("\n".join(misses))
        sys.exit("latency: over the limits")
    print(f"limits {RX_TO_TX_LIMIT} and {REF_TO_CANCEL_LIMIT} cycles met")


if __name__ == "__main__":
    main()
