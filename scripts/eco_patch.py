#!/usr/bin/env python3
"""Functional patch between the release netlist and the netlist of the patched RTL."""

import argparse
import collections
import json
import re
import sys

# Cells that end a cone: flip-flops, latches, clock gates and memories
BOUNDARY = re.compile(r"^(sg13g2_(s?df|dl|slgcp|lgcp)|RM_)")
BUFFER = re.compile(r"^sg13g2_buf_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
TOKEN = re.compile(r"\\\S+|[\w$]+(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


def liberty_outputs(paths):
    """Output pins of every cell in the Liberty files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def split_bits(expression):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    bits = []
    for token in TOKEN.findall(expression):
        bits.append(token.strip() if token.startswith("\\") else re.sub(r"\s+", "", token))
    return bits


def read_netlist(path):
    instances = {}
    current = None
    for line in open(path):
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = {"cell": match.group(1), "pins": {}}
                instances[match.group(2).strip()] = current
            continue
        if line.strip() == ");":
            current = None
            continue
        match = CONNECTION.match(line)
        if match:
            bits = split_bits(match.group(2))
            if len(bits) == 1:
                current["pins"][match.group(1)] = bits[0]
            else:
                width = len(bits)
                for index, bit in enumerate(bits):
                    current["pins"]["%s[%d]" % (match.group(1), width - 1 - index)] = bit
    return instances


class Netlist:
    def __init__(self, path, outputs):
        self.instances = read_netlist(path)
        self.driver = {}
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                if pin.split("[")[0] in outputs.get(instance["cell"], ()):
                    self.driver[net] = (name, pin)
        self.outputs = outputs
        self.hashes = {}

    def is_output(self, name, pin):
        return pin.split("[")[0] in self.outputs.get(self.instances[name]["cell"], ())

    def inputs(self, name):
        instance = self.instances[name]
        return [(pin, net) for pin, net in sorted(instance["pins"].items()) if not self.is_output(name, pin)]

    def net_hash(self, net):
        """Structural key of a net: its cone down to registers, memories and ports."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.hashes[top] = hash(("port", top))
                stack.pop()
                continue
            name, pin = source
            cell = self.instances[name]["cell"]
            if BOUNDARY.match(cell):
                self.hashes[top] = hash(("boundary", name, pin))
                stack.pop()
                continue
            pending = [input_net for _, input_net in self.inputs(name) if input_net not in self.hashes]
            if pending:
                stack.extend(pending)
                continue
            key = (cell, pin, tuple((input_pin, self.hashes[input_net]) for input_pin, input_net in self.inputs(name)))
            self.hashes[top] = hash(key)
            stack.pop()
        return self.hashes[net]


def tcl_value(value):
    """A JSON value as a Tcl dict or list in braces."""
    if isinstance(value, dict):
        return "{" + " ".join("%s %s" % (tcl_value(key), tcl_value(item)) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text:
        raise ValueError("a name with braces: %s" % text)
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="synthesised netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="regular expression of the registers whose next state the RTL change alters")
    parser.add_argument("--start", required=True, help="DEF of the release layout")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", required=True, help="patch as a Tcl dict for the layout")
    arguments = parser.parse_args()

    outputs = liberty_outputs(arguments.liberty)
    placed = set()
    for line in open(arguments.start):
        match = re.match(r"^\s+- (\S+) \w+ ", line)
        if match:
            placed.add(match.group(1).replace("\\", ""))
    release = Netlist(arguments.release, outputs)
    patched = Netlist(arguments.patched, outputs)
    for netlist in (release, patched):
        unknown = sorted({i["cell"] for i in netlist.instances.values() if i["cell"] not in outputs})
        if unknown:
            sys.exit("eco_patch: no Liberty view of %s" % ", ".join(unknown))

    # Gate outputs of the release by structural key
    release_nets = {}
    for net in release.driver:
        release_nets.setdefault(release.net_hash(net), net)

    def old_reference(net):
        """Drivers of a release net, then of the nets behind its buffers.

        Repair in the layout removes some gates of the release netlist, so a
        net whose driver and buffers are all gone is copied instead."""
        chain = []
        while net in release.driver:
            name, pin = release.driver[net]
            chain.append([name, pin])
            if not BUFFER.match(release.instances[name]["cell"]):
                break
            net = release.instances[name]["pins"]["A"]
        if not chain:
            return {"port": net}
        if not any(name.lstrip("\\") in placed for name, _ in chain):
            return None
        return {"old": chain}

    # Synthesis maps a changed design afresh, so the registers that change are
    # named from the RTL change, and their cones are copied whole. Gates of
    # the release are not reused, since the layout's repair can rebuild a
    # gate's logic under its old name.
    changed = [re.compile(pattern) for pattern in arguments.changed]
    registers = [name for name, i in patched.instances.items() if BOUNDARY.match(i["cell"])]
    new_registers, changed_pins = [], []
    for name in registers:
        if name not in release.instances:
            new_registers.append(name)
            continue
        if not any(pattern.search(name) for pattern in changed):
            continue
        for pin, net in patched.inputs(name):
            if pin != "D":
                continue
            old_net = release.instances[name]["pins"].get(pin)
            if old_net is None or release.net_hash(old_net) != patched.net_hash(net):
                changed_pins.append((name, pin, net))

    # Cones of the changed pins and the new registers, down to registers,
    # memories and ports
    copied = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if re.match(r"^\d+'[bh]", net):
            result = {"const": int(net.split("'")[1][1:], 16 if "'h" in net else 2)}
        elif patched.driver.get(net) is None:
            result = {"port": net}
        else:
            name, pin = patched.driver[net]
            key = patched.net_hash(net)
            if name in new_registers:
                result = {"register": [name, pin]}
            elif BOUNDARY.match(patched.instances[name]["cell"]):
                result = old_reference(release_nets[key]) if key in release_nets else {"register": [name, pin]}
            else:
                result = {"new": arguments.prefix + "net_%d" % len(copied)}
                copied[name] = {"name": arguments.prefix + "cell_%d" % len(copied),
                                "cell": patched.instances[name]["cell"], "output": [pin, result["new"]],
                                "inputs": None}
        references[net] = result
        return result

    # A new register takes only its data cone; its clock and reset join the
    # release's nets beside it in the layout.
    work = [net for _, _, net in changed_pins]
    for name in new_registers:
        work += [net for pin, net in patched.inputs(name) if pin == "D"]
    while work:
        net = work.pop()
        result = reference(net)
        if "new" in result:
            name, _ = patched.driver[net]
            if copied[name]["inputs"] is None:
                copied[name]["inputs"] = {}
                for pin, input_net in patched.inputs(name):
                    copied[name]["inputs"][pin] = input_net
                    work.append(input_net)
    for gate in copied.values():
        gate["inputs"] = {pin: reference(net) for pin, net in gate["inputs"].items()}

    # Release gates that drive only the changed pins, directly or through
    # each other, and so lose every load
    loads = collections.defaultdict(list)
    for name, instance in release.instances.items():
        for pin, net in instance["pins"].items():
            if not release.is_output(name, pin):
                loads[net].append((name, pin))
    cut = {(name, pin) for name, pin, _ in changed_pins}
    dead = set()
    candidates = [release.instances[name]["pins"][pin] for name, pin in cut]
    while candidates:
        net = candidates.pop()
        source = release.driver.get(net)
        if source is None or source[0] in dead or BOUNDARY.match(release.instances[source[0]]["cell"]):
            continue
        if all(load in cut or load[0] in dead for load in loads[net]):
            dead.add(source[0])
            candidates += [input_net for _, input_net in release.inputs(source[0])]
    dead = sorted(dead)

    patch = {
        "new_registers": [{"name": name, "cell": patched.instances[name]["cell"],
                           "inputs": {pin: reference(net) for pin, net in patched.inputs(name) if pin == "D"},
                           "outputs": {pin: net for pin, net in patched.instances[name]["pins"].items()
                                       if patched.is_output(name, pin)}}
                          for name in new_registers],
        "changed_pins": [{"register": name, "pin": pin, "net": reference(net)} for name, pin, net in changed_pins],
        "gates": list(copied.values()),
        "release_gates_swept": dead,
    }
    json.dump(patch, open(arguments.out, "w"), indent=1)
    with open(arguments.tcl, "w") as output:
        output.write("# Generated by scripts/eco_patch.py\n")
        output.write("set patch %s\n" % tcl_value(patch))
    counts = collections.Counter(gate["cell"] for gate in copied.values())
    print("new registers %d" % len(new_registers))
    print("changed register pins %d on %d registers" % (len(changed_pins), len({n for n, _, _ in changed_pins})))
    print("gates to add %d (%s)" % (len(copied), ", ".join("%d %s" % (n, c) for c, n in counts.most_common(6))))
    print("release gates swept %d" % len(dead))


if __name__ == "__main__":
    main()
