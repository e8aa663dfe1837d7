#!/usr/bin/env python3
"""Slack of the fill's timing runs side by side, from the reports of scripts/fill_slack.tcl."""

import argparse
import re
import sys

GROUP = re.compile(r"(max|min)_delay/\S+ group (.+)$")
ENDPOINT = re.compile(r"(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
PORT = re.compile(r"(\S+) (max|min) (-?[\d.]+)$")

# Ports by interface, first match wins
INTERFACES = [
    ("rx_valid, rx_data", r"rx_"),
    ("tx_valid, tx_data", r"tx_"),
    ("fw_in_valid, fw_in", r"fw_in"),
    ("fw_out_valid, fw_out", r"fw_out"),
    ("APB inputs", r"apb_p(sel|enable|write|addr|wdata)"),
    ("APB outputs", r"apb_p(rdata|ready|slverr)"),
    ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
    ("resets", r"(apb_)?rst_n$"),
    ("test controls", r"(test_mode|scan_en)$"),
]


def read_endpoints(path):
    """{(check, group, endpoint): slack} of one final_endpoints file."""
    slacks = {}
    check = group = None
    with open(path) as lines:
        for line in lines:
            line = line.rstrip()
            match = GROUP.match(line)
            if match:
                check, group = match.groups()
                continue
            if not line or line.startswith(("Endpoint", "---", " ")):
                continue
            match = ENDPOINT.match(line)
            if not match or check is None:
                raise ValueError("%s: unparsed line: %s" % (path, line))
            slacks[(check, group, match.group(1))] = float(match.group(2))
    if not slacks:
        raise ValueError("%s: no endpoints" % path)
    return slacks


def read_ports(path):
    """{(interface, check): (slack, port)} of one fill_ports file, worst port of each."""
    worst = {}
    with open(path) as lines:
        for line in lines:
            if not line.strip():
                continue
            match = PORT.match(line.strip())
            if not match:
                raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
            port, check, slack = match.group(1), match.group(2), float(match.group(3))
            interface = next((name for name, pattern in INTERFACES if re.match(pattern, port)), None)
            if interface is None:
                raise ValueError("%s: port %s is in no interface" % (path, port))
            if (interface, check) not in worst or slack < worst[(interface, check)][0]:
                worst[(interface, check)] = (slack, port)
    if not worst:
        raise ValueError("%s: no ports" % path)
    return worst


def row(label, values):
    print("%-44s" % label + "".join("%14s" % value for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER",
                        help="report folder of fill_slack.tcl, the first one the reference")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--losses", type=int, default=5, metavar="N",
                        help="endpoints with the largest setup loss against the reference")
    parser.add_argument("--under", type=float, default=1.5, metavar="NS",
                        help="losses count on endpoints under this setup slack in the reference")
    arguments = parser.parse_args()
    runs = [run.split("=", 1) for run in arguments.runs]
    if any(len(run) != 2 for run in runs):
        parser.error("give each run as LABEL=FOLDER")
    labels = [label for label, _ in runs]

    for mode in arguments.modes.split(","):
        endpoints = [read_endpoints("%s/final_endpoints_%s.txt" % (folder, mode)) for _, folder in runs]
        ports = [read_ports("%s/fill_ports_%s.txt" % (folder, mode)) for _, folder in runs]
        print("\n%s, slack in ns" % mode)
        row("", labels)

        # Worst setup of each group at slow, worst hold at fast
        groups = sorted({key[:2] for key in endpoints[0]}, key=lambda key: (key[0] != "max", key[1]))
        for check, group in groups:
            worst = []
            for slacks in endpoints:
                values = [slack for key, slack in slacks.items() if key[:2] == (check, group)]
                worst.append("%+.4f" % min(values) if values else "-")
            row("%s %s" % ("setup" if check == "max" else "hold", group), worst)
        lowest = [min(slack for key, slack in slacks.items() if key[0] == "max") for slacks in endpoints]
        row("setup, every endpoint", ["%+.4f" % value for value in lowest])
        negative = [sum(1 for key, slack in slacks.items() if key[0] == "max" and slack < 0) for slacks in endpoints]
        row("setup endpoints below 0", negative)

        # Port arcs
        for interface, _ in INTERFACES:
            for check in ("max", "min"):
                values = [found.get((interface, check)) for found in ports]
                if any(values):
                    row("%s %s" % (interface, "setup" if check == "max" else "hold"),
                        ["%+.4f" % value[0] if value else "-" for value in values])

        # Largest losses against the reference
        reference = endpoints[0]
        for label, slacks in zip(labels[1:], endpoints[1:]):
            losses = sorted((reference[key] - slacks[key], key) for key in reference
                            if key[0] == "max" and key in slacks and reference[key] < arguments.under)
            print("largest setup losses in %s, of endpoints under %.2f ns in %s:" % (label, arguments.under, labels[0]))
            for loss, key in reversed(losses[-arguments.losses:]):
                print("  %-70s %+.4f -> %+.4f (%.4f)" % ("%s: %s" % (key[1], key[2]), reference[key], slacks[key], loss))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        sys.exit("fill_slack_table: %s" % error)
