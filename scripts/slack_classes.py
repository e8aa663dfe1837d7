#!/usr/bin/env python3
"""Setup slack by endpoint class, from the timer's endpoint listing (report_checks -format end)."""

import argparse
import re
import sys

# Classes of the speed-grade plan, first match wins
CLASSES = [
    ("correlator SRAM read", r"^u_freq_loop\.delayed[01]\["),
    ("capture SRAM read", r"^u_capture\.captured[01]\["),
    ("de-rotator products", r"^u_rx_path\.g_branch\[\d+\]\.(i_cos|i_sin|q_cos|q_sin|derot_i|derot_q)\["),
    ("lane products", r"^u_canceller\.g_lane\[\d+\]\.u_lane\.(select_|product_)"),
    ("frequency-loop products and CORDIC",
     r"^u_freq_loop\.(operand_|product_|term_|symbol_|result_|vector_|angle|iteration|cordic_|"
     r"integral_gain|proportional_gain|combined_gain|result_held|word\[|fw_out\[)"),
    ("tap update", r"^u_canceller\.g_lane\[\d+\]\.u_lane\.(g_tap\[\d+\]\.value|tap_sat)"),
    ("gain product", r"^u_rx_path\.(g_part\[\d+\]\.)?gain_product\["),
    ("lane terms and partial sums", r"^u_canceller\.g_lane\[\d+\]\.u_lane\.(combined_|work_|g_sum|term_)"),
    ("register bank read data", r"^(u_regs\.read_data|u_apb_bridge\.held_read_data|u_canceller\.g_tap_read\[)"),
    ("NCO table and phase", r"^u_nco\."),
]

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read_endpoints(path):
    """Worst setup slack of each endpoint pin in the file's setup sections."""
    slacks = {}
    setup = None
    sections = 0
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        text = line.strip()
        if not text or text.startswith("---") or text.startswith("Required") or text.startswith("Endpoint"):
            continue
        if re.match(r"^\S+/(setup|hold|recovery|removal)\b", text) or re.match(r"^(max|min)_delay/", text):
            setup = "/setup" in text or "/recovery" in text
            sections += 1
            continue
        match = LINE.match(text)
        if not match:
            raise ValueError("%s:%d: unparsed line: %s" % (path, number, text))
        if setup is None:
            raise ValueError("%s:%d: endpoint outside a section" % (path, number))
        if setup:
            pin = match.group(1)
            slack = float(match.group(5))
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if sections == 0 or not slacks:
        raise ValueError("%s: no setup endpoints" % path)
    return slacks


def classify(pin):
    name = pin.rsplit("/", 1)[0]
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="endpoint listing of one mode")
    parser.add_argument("--near", type=float, default=0.1, help="count endpoints under this slack (ns)")
    args = parser.parse_args()
    try:
        slacks = read_endpoints(args.endpoints)
    except (OSError, ValueError) as error:
        sys.exit("slack_classes: %s" % error)

    rows = {label: [] for label, _ in CLASSES + [("other", "")]}
    for pin, slack in slacks.items():
        rows[classify(pin)].append(slack)
    width = max(len(label) for label in rows)
    print("%-*s %9s %7s %7s" % (width, "class", "worst_ns", "failing", "near"))
    for label, values in rows.items():
        if values:
            print("%-*s %9.3f %7d %7d" % (width, label, min(values), sum(v < 0 for v in values),
                                          sum(v < args.near for v in values)))
        else:
            print("%-*s %9s %7d %7d" % (width, label, "-", 0, 0))
    print("%-*s %9.3f %7d %7d" % (width, "all", min(slacks.values()), sum(v < 0 for v in slacks.values()),
                                  sum(v < args.near for v in slacks.values())))


if __name__ == "__main__":
    main()
