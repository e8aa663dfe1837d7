#!/usr/bin/env python3
"""Scan chains of a routed netlist, traced from scan_in to scan_out."""

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.S,
)


class ChainError(Exception):
    pass


def pin_directions(paths):
    """Direction of every pin of every macro, from LEF."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


class Netlist:
    def __init__(self, path, top, directions):
        self.directions = directions
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}
        self.read(path, top)

    def read(self, path, top):
        tokens = [token for token in TOKEN.findall(open(path).read())
                  if not token.startswith("//") and not token.startswith("/*")]
        position = 0
        while position < len(tokens) and not (tokens[position] == "module"
                                              and self.name(tokens[position + 1]) == top):
            position += 1
        if position == len(tokens):
            raise ChainError(f"no module {top} in {path}")
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            word = tokens[position]
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if word in ("input", "output", "inout"):
                self.declare_ports(statement)
            elif word == "assign":
                equals = statement.index("=")
                left = self.bits(statement[1:equals])
                right = self.bits(statement[equals + 1:])
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif word != "wire":
                self.add_cell(statement)

        for inst, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                direction = self.directions.get(master, {}).get(pin)
                if direction is None:
                    raise ChainError(f"{inst}: no direction for pin {master}/{pin}")
                if direction == "output":
                    self.drivers.setdefault(net, []).append((inst, pin))
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.resolve(port), []).append((None, port))

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declare_ports(self, statement):
        direction = statement[0]
        rest = statement[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            port = self.name(token)
            if width is None:
                self.ports[port] = direction
            else:
                low, high = min(width), max(width)
                for bit in range(low, high + 1):
                    self.ports[f"{port}[{bit}]"] = direction

    def bits(self, tokens):
        """Single-bit nets of an expression, most significant first."""
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                result += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
                position += 1
                continue
            name = self.name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                name = f"{name}[{tokens[position + 2]}]"
                position += 4
            else:
                position += 1
            result.append(name)
        return result

    def add_cell(self, statement):
        master = statement[0]
        inst = self.name(statement[1])
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] != ".":
                position += 1
                continue
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                token = statement[end]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            nets = self.bits(statement[start:end])
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            position = end + 1
        self.cells[inst] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        return drivers[0]

    def single_input(self, inst):
        """The one connected input of a buffer-like cell, or None."""
        master, pins = self.cells[inst]
        inputs = [net for pin, net in pins.items()
                  if self.directions[master].get(pin) == "input"]
        outputs = [pin for pin in pins if self.directions[master].get(pin) == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0]
        return None


def is_inverter(master):
    return "_inv_" in master


def trace_back(netlist, net, is_stop):
    """Walk back from a net through buffers and inverters to a stop point.

    Returns the stop (an instance name, or a port name for an input port)
    and the number of inversions passed, an inverted flop output included.
    """
    inversions = 0
    path = []
    while True:
        driver = netlist.driver(net)
        if driver is None:
            count = len(netlist.drivers.get(net, []))
            raise ChainError(f"net {net} has {count} drivers")
        inst, pin = driver
        if inst is None:
            return pin, inversions
        if is_stop(inst, pin):
            return inst, inversions + (pin == "Q_N")
        source = netlist.single_input(inst)
        if source is None:
            master = netlist.cells[inst][0]
            raise ChainError(f"net {net} is driven by {inst} ({master}), which is no buffer")
        if inst in path:
            raise ChainError(f"loop of buffers at {inst}")
        path.append(inst)
        if is_inverter(netlist.cells[inst][0]):
            inversions += 1
        net = source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--spares", default="spare_*", help="names of the spare flops, which stay off the chains")
    parser.add_argument("--unscanned", action="append", default=[], metavar="NAME=REASON",
                        help="a register that stays off the chains with a clock, and why")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        chains = trace(arguments)
    except ChainError as error:
        print(f"scan chains: {error}")
        return 1

    with open(arguments.out, "w") as listing:
        listing.write("# chain flops clock first last\n")
        for chain, (clock, flops) in enumerate(chains):
            line = f"{chain} {len(flops)} {clock} {flops[0]} {flops[-1]}"
            listing.write(line + "\n")
            print(line)
    total = sum(len(flops) for _, flops in chains)
    print(f"scan chains: {len(chains)} chains, {total} flops, "
          f"longest {max(len(flops) for _, flops in chains)}")
    return 0


def trace(arguments):
    directions = pin_directions(arguments.lef)
    netlist = Netlist(arguments.netlist, arguments.top, directions)

    # Storage cells
    scan_flops = []
    unscanned = []
    clock_gates = set()
    for inst, (master, pins) in netlist.cells.items():
        master_pins = directions[master]
        if "GCLK" in master_pins:
            clock_gates.add(inst)
        elif "Q" in master_pins or "Q_N" in master_pins:
            if "SCD" in master_pins:
                scan_flops.append(inst)
            else:
                unscanned.append(inst)
    if unscanned:
        raise ChainError(f"{len(unscanned)} flops without scan input, such as {unscanned[0]}")

    # Registers that an ECO leaves off the chains
    # Each keeps its scan enable tied, so it loads its D input in shift too.
    exceptions = {}
    for entry in arguments.unscanned:
        name, _, reason = entry.partition("=")
        if not reason.strip():
            raise ChainError(f"--unscanned {entry}: no reason given")
        if name not in scan_flops:
            raise ChainError(f"--unscanned {name}: no such scan flop")
        enable = netlist.driver(netlist.cells[name][1].get("SCE"))
        master = netlist.cells[enable[0]][0] if enable and enable[0] else None
        if master is None or any(direction == "input" for direction in directions[master].values()):
            raise ChainError(f"unscanned register {name} has its scan enable on a signal")
        exceptions[name] = reason.strip()

    # Unused spare flops stay off the chains as well. Their clocks are tied,
    # so they cannot shift, and each must stay so until an ECO stitches it in
    # or names it above.
    spares = [inst for inst in scan_flops if fnmatch.fnmatchcase(inst, arguments.spares) and inst not in exceptions]
    for inst in spares:
        driver = netlist.driver(netlist.cells[inst][1].get("CLK"))
        master = netlist.cells[driver[0]][0] if driver and driver[0] else None
        if master is None or any(direction == "input" for direction in directions[master].values()):
            raise ChainError(f"spare flop {inst} has a clock, so it belongs on a chain")
    scan_flops = [inst for inst in scan_flops if inst not in set(spares) and inst not in exceptions]
    print(f"scan chains: {len(spares)} spare flops ({arguments.spares}) off the chains, "
          f"since their clocks are tied and they cannot shift")
    scan_set = set(scan_flops)

    # Clock of every scan flop
    clock_of_net = {}

    def clock_source(net):
        if net in clock_of_net:
            return clock_of_net[net]
        start = net
        inversions = 0
        while True:
            driver = netlist.driver(net)
            if driver is None:
                raise ChainError(f"clock net {net} has no single driver")
            inst, pin = driver
            if inst is None:
                clock = pin
                break
            if inst in clock_gates:
                net = netlist.cells[inst][1]["CLK"]
                continue
            source = netlist.single_input(inst)
            if source is None:
                raise ChainError(f"clock net {net} is driven by {inst}, which is no buffer")
            if is_inverter(netlist.cells[inst][0]):
                inversions += 1
            net = source
        result = clock if inversions % 2 == 0 else f"~{clock}"
        clock_of_net[start] = result
        return result

    for name, reason in sorted(exceptions.items()):
        clock = clock_source(netlist.cells[name][1]["CLK"])
        print(f"scan chains: {name} on {clock} off the chains: {reason}")

    # Predecessor of every scan input and scan output
    def flop_output(inst, pin):
        return inst in scan_set and pin in ("Q", "Q_N")

    successors = {}
    for inst in scan_flops:
        pins = netlist.cells[inst][1]
        if "SCD" not in pins:
            raise ChainError(f"scan input of {inst} is open")
        source, inversions = trace_back(netlist, pins["SCD"], flop_output)
        if inversions % 2:
            raise ChainError(f"scan input of {inst} is inverted from {source}")
        successors.setdefault(source, []).append(inst)
    outputs = {}
    for chain in range(arguments.chains):
        port = f"scan_out[{chain}]"
        if port not in netlist.ports:
            raise ChainError(f"no port {port}")
        source, inversions = trace_back(netlist, netlist.resolve(port), flop_output)
        if inversions % 2:
            raise ChainError(f"{port} is inverted from {source}")
        successors.setdefault(source, []).append(port)
        outputs[port] = source

    # Walk of each chain
    chains = []
    placed = set()
    for chain in range(arguments.chains):
        current = f"scan_in[{chain}]"
        flops = []
        while True:
            following = successors.get(current, [])
            if len(following) != 1:
                where = f"chain {chain} after {current}"
                if not following:
                    raise ChainError(f"{where}: broken, no scan input follows")
                raise ChainError(f"{where}: forks to {', '.join(following[:4])}")
            current = following[0]
            if current.startswith("scan_out["):
                if current != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends at {current}")
                break
            if current in placed:
                raise ChainError(f"chain {chain} meets {current} a second time")
            placed.add(current)
            flops.append(current)
        if not flops:
            raise ChainError(f"chain {chain} holds no flop")
        clocks = sorted({clock_source(netlist.cells[inst][1]["CLK"]) for inst in flops})
        if len(clocks) != 1:
            mixed = [next(inst for inst in flops
                          if clock_source(netlist.cells[inst][1]["CLK"]) == clock)
                     for clock in clocks]
            raise ChainError(f"chain {chain} mixes clocks {', '.join(clocks)} "
                             f"({', '.join(mixed)})")
        chains.append((clocks[0], flops))

    left = [inst for inst in scan_flops if inst not in placed]
    if left:
        raise ChainError(f"{len(left)} flops on no chain, such as {left[0]}")
    return chains


if __name__ == "__main__":
    sys.exit(main())
