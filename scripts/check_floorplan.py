#!/usr/bin/env python3
"""Floorplan and scan check of a placed tarawera_ecr layout."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_TOP = "Metal5"
UTILISATION_TOLERANCE = 0.02
CHAIN_BALANCE = 1
# Outline frozen at RTL freeze, in um
FROZEN_DIE = (2390.40, 1504.44)
FROZEN_CORE = (2370.24, 1481.76)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def tcl_settings(path):
    """Values of plain 'set NAME VALUE' lines, braces kept as text."""
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^set (\S+) ", text, re.M):
        name = match.group(1)
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    values.setdefault(name, rest[1:index].strip())
                    break
        else:
            values.setdefault(name, rest.split("\n", 1)[0].strip())
    return values


def pin_table(path):
    """Edge and pin names of the pin order table, in table order."""
    rows = []
    inside = False
    for line in open(path):
        line = line.rstrip("\n")
        if "list-table:: Pin order" in line:
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"^\S", line):
            break
        start = re.match(r"^\s+\* -\s*(.*)$", line)
        more = re.match(r"^\s+-\s*(.*)$", line)
        if start:
            rows.append([start.group(1).strip()])
        elif more and rows:
            rows[-1].append(more.group(1).strip())
    order = {"south": [], "north": [], "west": [], "east": []}
    for edge, port, bits in (row + [""] * (3 - len(row)) for row in rows[1:]):
        port = port.strip("`")
        if not bits:
            order[edge].append(port)
            continue
        first, last = (int(value) for value in re.match(r"(\d+) to (\d+)", bits).groups())
        step = 1 if last >= first else -1
        order[edge] += ["%s[%d]" % (port, bit) for bit in range(first, last + step, step)]
    return order


def read_lef(paths):
    """Size, class and pin directions of every macro."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if line.startswith("SITE "):
                site = words[1]
            elif site and words[0] == "SIZE":
                cells["SITE " + site] = {"size": (float(words[1]), float(words[3])), "class": "SITE", "pins": {}}
                site = None
            elif line.startswith("MACRO "):
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = words[1]
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin:
                cells[name].setdefault("use", {})[pin] = words[1]
            elif words[0] == "RECT" and pin:
                shape = [float(value) for value in words[1:5]]
                cells[name].setdefault("shapes", {}).setdefault(pin, ((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def def_statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    layout = {}
    layout["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append((match.group(1), x, y, count_x * step_x, count_y))
    layout["rows"] = rows
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "",
        }
    layout["components"] = components
    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pin = {"net": net.group(1) if net else words[1], "use": use.group(1) if use else "SIGNAL"}
        if layer and place:
            lx, ly, ux, uy = (int(value) for value in layer.groups()[1:])
            pin["layer"] = layer.group(1)
            pin["x"] = int(place.group(2)) + (lx + ux) / 2
            pin["y"] = int(place.group(3)) + (ly + uy) / 2
        pins[words[1]] = pin
    layout["pins"] = pins
    nets = {}
    wiring = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wiring[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", statement))
    layout["nets"] = nets
    layout["wiring"] = wiring
    special = set()
    for statement in def_statements(text, "SPECIALNETS"):
        special |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\S+)", statement))
    layout["special_layers"] = special
    return layout


def lef_files():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(kit, "sg13g2_stdcell.lef")] + sorted(glob.glob(os.path.join(sram, "*.lef")))


def box_of(component, cells, units):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def gap(first, second):
    """Distance between two boxes along the axis that separates them."""
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


def check_settings(report, settings):
    top = LAYERS.index(SIGNAL_TOP)
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        report.check(LAYERS.index(high) <= top and LAYERS.index(low) >= 0,
                     "%s %s stay on Metal1 to Metal5" % (name, settings[name]))
    report.check(settings["supply_pin_layer"] == "TopMetal1", "supply pins on TopMetal1")


def check_layers(report, layout):
    top = LAYERS.index(SIGNAL_TOP)
    high = sorted({layer for layers in layout["wiring"].values() for layer in layers if layer in LAYERS
                   and LAYERS.index(layer) > top})
    report.check(not high, "no signal wiring above Metal5" + (" (found %s)" % ", ".join(high) if high else ""))
    pins_high = sorted(name for name, pin in layout["pins"].items()
                       if pin["use"] == "SIGNAL" and pin.get("layer") in LAYERS and LAYERS.index(pin["layer"]) > top)
    report.check(not pins_high, "no signal pin above Metal5" + (" (%s)" % ", ".join(pins_high[:4]) if pins_high else ""))
    report.check("TopMetal2" not in layout["special_layers"], "TopMetal2 is left to the chip")


def core_box(layout, cells):
    boxes = []
    for site, x, y, width, count in layout["rows"]:
        height = round(cells["SITE " + site]["size"][1] * layout["units"]) * count
        boxes.append((x, y, x + width, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_outline(report, layout, cells, settings):
    units = layout["units"]
    die = layout["die"]
    core = core_box(layout, cells)
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    core_size = ((core[2] - core[0]) / units, (core[3] - core[1]) / units)
    margins = ((core[0] - die[0]) / units, (core[1] - die[1]) / units,
               (die[2] - core[2]) / units, (die[3] - core[3]) / units)

    def exact(size, frozen):
        return all(round(value * units) == round(target * units) for value, target in zip(size, frozen))

    report.check(exact(die_size, FROZEN_DIE), "die %.2f x %.2f um against the frozen %.2f x %.2f um" % (
        die_size + FROZEN_DIE))
    report.check(exact(core_size, FROZEN_CORE), "core %.2f x %.2f um against the frozen %.2f x %.2f um" % (
        core_size + FROZEN_CORE))
    report.check(margins[0] == margins[2] and margins[1] == margins[3],
                 "core centred in the die (margins %.2f %.2f %.2f %.2f um)" % margins)
    setting = tuple(float(value) for value in settings["core_size"].split())
    report.check(setting == FROZEN_CORE, "core_size setting %s is the frozen core" % (settings["core_size"] or "{}"))


def special_shapes(text):
    """Rectangles of the special wiring, by net and layer, in database units."""
    shapes = {}
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not match:
        return shapes
    for statement in re.split(r";\s*\n", match.group(1)):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|$)", statement, re.S):
            layer, width = wire.group(1), int(wire.group(2))
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire.group(3))
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    half = width // 2
                    shapes.setdefault((net, layer), []).append(
                        (min(x, previous[0]) - half, min(y, previous[1]) - half,
                         max(x, previous[0]) + half, max(y, previous[1]) + half))
                previous = (x, y)
    return shapes


def check_supply_sources(report, path, config):
    """Every supply feed point of the sign-off configuration lies on a strap of its net."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(path).read(8192)).group(1))
    shapes = special_shapes(open(path).read())
    sources = {}
    pending = [config]
    while pending:
        with open(pending.pop(), "rb") as source:
            table = tomllib.load(source)
        for net, points in table.get("power", {}).get("sources", {}).items():
            sources.setdefault(net, []).extend(points)
        included = table.get("include", [])
        pending += [os.path.join(ROOT, name) for name in ([included] if isinstance(included, str) else included)]
    report.check(bool(sources), "supply feed points listed in %s or its includes" % os.path.basename(config))
    for net, points in sorted(sources.items()):
        off = []
        for layer, x, y in points:
            x, y = round(x * units), round(y * units)
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in shapes.get((net, layer), [])):
                off.append("%s %.2f %.2f" % (layer, x / units, y / units))
        report.check(points and not off, "%d feed points of %s on its straps" % (len(points), net) +
                     (" (%d off, such as %s)" % (len(off), off[0]) if off else ""))


def check_utilisation(report, layout, cells, settings):
    units = layout["units"]
    core = core_box(layout, cells)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    area = 0.0
    for component in layout["components"].values():
        width, height = cells[component["master"]]["size"]
        area += width * height
    target = float(settings["core_utilisation"])
    share = area / core_area
    # The outline was frozen at RTL freeze for the target, so a later netlist
    # may start below it but never above.
    report.check(share <= target + UTILISATION_TOLERANCE,
                 "utilisation %.1f%% at the start of placement, at most %.0f%%" % (100 * share, 100 * target))


def find_macros(layout, cells, settings):
    words = settings["macro_patterns"].split()
    patterns = dict(zip(words[0::2], words[1::2]))
    found = {}
    for key, pattern in patterns.items():
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        names = [name for name, component in layout["components"].items()
                 if cells[component["master"]]["class"] == "BLOCK" and expression.match(name.replace("\\", ""))]
        found[key] = names
    return found


def check_macros(report, layout, cells, settings):
    units = layout["units"]
    halo = round(float(settings["macro_halo"]) * units)
    channel = round(float(settings["macro_channel"]) * units)
    capture_channel = round(float(settings["capture_channel"]) * units)
    core = core_box(layout, cells)
    found = find_macros(layout, cells, settings)
    boxes = {}
    for key, names in found.items():
        report.check(len(names) == 1, "macro %s found once (%d)" % (key, len(names)))
        if len(names) != 1:
            return
        component = layout["components"][names[0]]
        boxes[key] = box_of(component, cells, units)
        report.check(component["orient"] == "N", "%s in R0 (%s)" % (key, component["orient"]))
        report.check(component["status"] == "FIXED", "%s fixed (%s)" % (key, component["status"]))
        report.check(component["x"] % 5 == 0 and component["y"] % 5 == 0, "%s on the manufacturing grid" % key)

    def near(first, second):
        return abs(first - second) <= 1

    report.check(near(boxes["cap0"][0], core[0]) and near(boxes["cap0"][3], core[3]), "cap0 in the north-west corner")
    report.check(near(boxes["cap1"][2], core[2]) and near(boxes["cap1"][3], core[3]), "cap1 in the north-east corner")
    report.check(near(boxes["cor0"][0], core[0]), "cor0 against the west edge")
    report.check(near(boxes["cor1"][2], core[2]), "cor1 against the east edge")
    for side in "01":
        space = boxes["cap" + side][1] - boxes["cor" + side][3]
        report.check(space >= capture_channel, "channel of %.1f um under cap%s" % (space / units, side))
    centre = (core[0] + core[2]) / 2
    report.check(boxes["ref0"][1] == boxes["ref1"][1], "ref0 and ref1 side by side")
    report.check(boxes["ref0"][2] < centre < boxes["ref1"][0], "ref0 and ref1 astride the centre line")
    report.check(boxes["ref0"][1] >= core[1] + (core[3] - core[1]) / 2, "ref0 and ref1 north of the lane block")
    keys = sorted(boxes)
    for index, first in enumerate(keys):
        for second in keys[index + 1:]:
            space = gap(boxes[first], boxes[second])
            report.check(space >= channel, "%s to %s: %.1f um" % (first, second, space / units))
    intruders = []
    for name, component in layout["components"].items():
        if cells[component["master"]]["class"] == "BLOCK" or component["status"] == "UNPLACED":
            continue
        box = box_of(component, cells, units)
        for key, macro in boxes.items():
            if gap(box, macro) < halo and box[0] < macro[2] + halo and box[2] > macro[0] - halo:
                intruders.append((name, key))
    report.check(not intruders, "no cell inside a macro halo of %.0f um%s" % (
        halo / units, (" (%d, such as %s near %s)" % ((len(intruders),) + intruders[0])) if intruders else ""))
    return boxes


def check_pins(report, layout, order, boxes):
    units = layout["units"]
    die = layout["die"]
    pins = layout["pins"]
    listed = [name for names in order.values() for name in names]
    signal = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND"))
    missing = [name for name in listed if name not in pins or "x" not in pins[name]]
    extra = [name for name in signal if name not in listed]
    report.check(not missing, "every listed pin is placed" + (" (missing %s)" % ", ".join(missing[:4]) if missing else ""))
    report.check(not extra, "every port is listed" + (" (not listed %s)" % ", ".join(extra[:4]) if extra else ""))
    if missing:
        return

    def edge_of(pin):
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    for edge, names in order.items():
        wrong = [name for name in names if edge_of(pins[name]) != edge]
        report.check(not wrong, "%d pins on the %s edge" % (len(names), edge) +
                     (" (%s on the %s edge)" % (wrong[0], edge_of(pins[wrong[0]])) if wrong else ""))
        axis = "x" if edge in ("south", "north") else "y"
        positions = [pins[name][axis] for name in names]
        backwards = [names[index + 1] for index in range(len(names) - 1) if positions[index + 1] <= positions[index]]
        report.check(not backwards, "%s pins in table order" % edge +
                     (" (%s out of order)" % backwards[0] if backwards else ""))
    centre = (die[0] + die[2]) / 2
    for pair, tolerance in ((("clk", "rst_n"), 10.0), (("apb_clk", "apb_rst_n"), 10.0)):
        middle = (pins[pair[0]]["x"] + pins[pair[1]]["x"]) / 2
        report.check(abs(middle - centre) <= tolerance * units,
                     "%s and %s %.1f um from the centre" % (pair + (abs(middle - centre) / units,)))
    west = [name for name in order["south"] if name.startswith("rx_") and pins[name]["x"] >= centre]
    east = [name for name in order["south"] if name.startswith("tx_") and pins[name]["x"] <= centre]
    report.check(not west, "rx pins west of the centre")
    report.check(not east, "tx pins east of the centre")
    if boxes:
        low = boxes["cap0"][2]
        high = boxes["cap1"][0]
        outside = [name for name in order["north"] if not low < pins[name]["x"] < high]
        report.check(not outside, "north pins between the capture macros" +
                     (" (%s)" % outside[0] if outside else ""))


def check_scan(report, layout, cells, settings, used=frozenset()):
    components = layout["components"]
    nets = layout["nets"]
    pins = layout["pins"]
    chains = int(settings["scan_chains"])
    apb_chain = int(settings["scan_apb_chain"])
    clocks = settings["scan_clocks"].split()
    gates = settings["clock_gate_cells"].split()
    first_stage = re.compile("^" + re.escape(settings["scan_sync_first_stage"]).replace(r"\*", ".*").replace(r"\?", ".") + "$")
    fanout_limit = int(settings["place_max_fanout"])

    pin_net = {}
    driver = {}
    loads = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                continue
            direction = cells[components[owner]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))
    port_of_net = {}
    for name, pin in pins.items():
        port_of_net.setdefault(pin["net"], name)

    def single_input(owner):
        master = cells[components[owner]["master"]]
        inputs = [pin for pin, direction in master["pins"].items()
                  if direction == "INPUT" and (owner, pin) in pin_net]
        return inputs[0] if len(inputs) == 1 else None

    def clock_port(net):
        for _ in range(64):
            if net in driver:
                owner, _pin = driver[net]
                master = components[owner]["master"]
                follow = "CLK" if master in gates else single_input(owner)
                if not follow:
                    return None
                net = pin_net[(owner, follow)]
            else:
                return port_of_net.get(net)
        return None

    scan_flops = {name for name, component in components.items() if "SCD" in cells[component["master"]]["pins"]}
    # Spare flops are the one exception to full scan: their clocks are tied
    # low, so they cannot shift.
    spare_flops = {name for name in scan_flops if fnmatch.fnmatchcase(name, settings["spare_prefix"] + "_*")}

    def clock_driver(name):
        owner = driver.get(pin_net.get((name, "CLK")), (None, None))[0]
        return components[owner]["master"] if owner in components else None

    idle_flops = spare_flops - used
    clocked = sorted(name for name in idle_flops if clock_driver(name) != settings["spare_tie_low"])
    report.check(not clocked, "%d spare flops off the chains, each with its clock tied low" % len(idle_flops) +
                 (" (%s has a clock)" % clocked[0] if clocked else ""))

    # A spare flop that an ECO uses takes a clock but stays off the chains.
    for name in sorted(spare_flops & used):
        clock = clock_port(pin_net.get((name, "CLK")))
        report.check(clock in clocks, "spare flop %s used by the ECO, clocked from %s" % (name, clock or "no port"))
    on_chains = set()
    scan_flops -= spare_flops
    domain = {name: clock_port(pin_net.get((name, "CLK"))) for name in scan_flops}
    seen = set()
    lengths = []
    for chain in range(chains):
        out_net = pins.get("scan_out[%d]" % chain, {}).get("net")
        flops = []
        net = out_net
        reached = False
        for _ in range(len(scan_flops) + 1000):
            if net is None:
                break
            if net not in driver:
                reached = port_of_net.get(net) == "scan_in[%d]" % chain or any(
                    owner == "PIN" and pin == "scan_in[%d]" % chain for owner, pin in nets.get(net, []))
                break
            owner, pin = driver[net]
            if owner in spare_flops:
                on_chains.add(owner)
                break
            if owner in scan_flops and pin in ("Q", "Q_N"):
                flops.append(owner)
                net = pin_net.get((owner, "SCD"))
            else:
                follow = single_input(owner)
                net = pin_net.get((owner, follow)) if follow else None
        flops.reverse()
        lengths.append(len(flops))
        seen |= set(flops)
        clock = clocks[1] if chain == apb_chain else clocks[0]
        report.check(reached and flops, "chain %d runs from scan_in[%d] to scan_out[%d] through %d flops" % (
            chain, chain, chain, len(flops)))
        mixed = [flop for flop in flops if domain[flop] != clock]
        report.check(not mixed, "chain %d on %s" % (chain, clock) +
                     (" (%s on %s)" % (mixed[0], domain[mixed[0]]) if mixed else ""))
        if flops:
            last = flops[-1]
            source = driver.get(pin_net.get((last, "D")), (None, None))[0]
            crossing = source in domain and domain[source] != domain[last]
            report.check(not first_stage.match(last.replace("\\", "")) and not crossing,
                         "chain %d does not end on a synchroniser's first stage (%s)" % (chain, last))
    core_lengths = [length for chain, length in enumerate(lengths) if chain != apb_chain]
    report.check(max(core_lengths) - min(core_lengths) <= CHAIN_BALANCE,
                 "core chains balanced, %d to %d flops" % (min(core_lengths), max(core_lengths)))
    report.check(seen == scan_flops, "every scan flop is on a chain (%d of %d)" % (len(seen & scan_flops), len(scan_flops)))
    report.check(not on_chains, "no spare flop on a chain" + (" (%s)" % sorted(on_chains)[0] if on_chains else ""))

    enable = pins["scan_en"]["net"]
    tree = [enable]
    reached = set()
    worst = 0
    for net in tree:
        worst = max(worst, len(loads.get(net, [])))
        for owner, pin in loads.get(net, []):
            master = components[owner]["master"]
            if "SCD" in cells[master]["pins"] or master in gates:
                reached.add(owner)
            elif single_input(owner) == pin:
                output = [p for p, d in cells[master]["pins"].items() if d == "OUTPUT"][0]
                tree.append(pin_net.get((owner, output)))
    report.check(reached >= scan_flops, "scan_en reaches every scan flop (%d of %d)" % (
        len(reached & scan_flops), len(scan_flops)))
    report.check(len(tree) > 1 and worst <= fanout_limit,
                 "scan_en has a buffer tree of %d nets, fanout at most %d" % (len(tree), worst))


def spare_table(settings):
    words = settings["spare_kinds"].split()
    return [(words[index], words[index + 1], int(words[index + 2]), int(words[index + 3]))
            for index in range(0, len(words), 4)]


def check_spares(report, layout, cells, settings, used=frozenset()):
    units = layout["units"]
    components = layout["components"]
    prefix = settings["spare_prefix"]
    columns = int(settings["spare_columns"])
    rows = int(settings["spare_rows"])
    lane_rows = int(settings["spare_lane_rows"])
    tie_low = settings["spare_tie_low"]
    tie_high = settings["spare_tie_high"]
    reach = float(settings["spare_reach"])
    kinds = spare_table(settings)

    pin_net = {}
    for net, terminals in layout["nets"].items():
        for owner, pin in terminals:
            pin_net[(owner, pin)] = net

    # Names and kinds
    pattern = re.compile(r"^%s_r(\d+)_c(\d\d)_(.+)$" % re.escape(prefix))
    groups = {}
    group_rows = {}
    stray = []
    for name in components:
        if not name.startswith(prefix + "_"):
            continue
        match = pattern.match(name)
        if not match:
            stray.append(name)
            continue
        group = "%s_r%s_c%s" % (prefix, match.group(1), match.group(2))
        groups.setdefault(group, []).append((match.group(3), name))
        group_rows[group] = int(match.group(1))
    expected = {"%s_r%d_c%02d" % (prefix, row, column) for row in range(rows) for column in range(columns)}
    report.check(set(groups) == expected and not stray, "%d spare groups of %d, named %s_rR_cCC" % (
        len(set(groups) & expected), len(expected), prefix) +
        (" (missing %s)" % sorted(expected - set(groups))[0] if expected - set(groups) else "") +
        (" (unexpected %s)" % sorted(set(groups) - expected)[0] if set(groups) - expected else "") +
        (" (stray %s)" % stray[0] if stray else ""))

    tie_loads = int(settings["spare_tie_loads"])

    def input_pins(master):
        return [pin for pin, direction in cells[master]["pins"].items()
                if direction == "INPUT" and cells[master].get("use", {}).get(pin) not in ("POWER", "GROUND")]

    wrong = []
    counts = {}
    for group, members in sorted(groups.items()):
        lane = group_rows[group] < lane_rows
        want = {"tiehi": (tie_high, 1)}
        inputs = 0
        for kind, master, lane_count, north_count in kinds:
            want[kind] = (master, lane_count if lane else north_count)
            inputs += want[kind][1] * len(input_pins(master))
        want["tielo"] = (tie_low, -(-inputs // tie_loads))
        found = {}
        for suffix, name in members:
            kind = re.sub(r"_\d+$", "", suffix)
            master = components[name]["master"]
            counts[master] = counts.get(master, 0) + 1
            if kind not in want or want[kind][0] != master:
                wrong.append("%s is %s" % (name, master))
            found[kind] = found.get(kind, 0) + 1
        for kind, (master, count) in want.items():
            if found.get(kind, 0) != count:
                wrong.append("%s has %d %s, not %d" % (group, found.get(kind, 0), kind, count))
    report.check(not wrong, "every group holds its kinds and counts, one %s and a %s for every %d inputs" % (
                 tie_high, tie_low, tie_loads) +
                 (" (%d faults, such as %s)" % (len(wrong), wrong[0]) if wrong else ""))
    print("     spare cells: " + ", ".join("%d %s" % (count, master) for master, count in sorted(counts.items())))

    # Spares that an ECO uses
    if used:
        logic = {name: re.sub(r"_\d+$", "", suffix) for members in groups.values() for suffix, name in members
                 if not re.match(r"^tie(lo_\d+|hi)$", suffix)}
        idle = []
        for name in sorted(used):
            outputs = [pin_net.get((name, pin)) for pin, direction in
                       cells[components[name]["master"]]["pins"].items()
                       if direction == "OUTPUT"] if name in logic else []
            if not any(net and len(layout["nets"][net]) > 1 for net in outputs):
                idle.append(name)
        report.check(not idle, "%d spares used by the ECO, each a logic spare whose output drives a net" % len(used) +
                     (" (%s %s)" % (idle[0], "drives nothing" if idle[0] in logic else "is no logic spare")
                      if idle else ""))
        taken = {}
        left = {}
        for name, kind in logic.items():
            tally = taken if name in used else left
            tally[kind] = tally.get(kind, 0) + 1
        print("     spares used: %d (%s)" % (sum(taken.values()), ", ".join(
            "%d %s" % (taken[kind], kind) for kind, _master, _lane, _north in kinds if kind in taken)))
        print("     spares left: %d (%s)" % (sum(left.values()), ", ".join(
            "%d %s" % (left.get(kind, 0), kind) for kind, _master, _lane, _north in kinds)))

    # Ties and open outputs
    loose = []
    for group, members in sorted(groups.items()):
        low_nets = {}
        for suffix, name in members:
            match = re.match(r"^tielo_(\d+)$", suffix)
            if match:
                low_nets[name] = pin_net.get((name, "L_LO"))
        high_net = pin_net.get(("%s_tiehi" % group, "L_HI"))
        misnamed = [net for name, net in low_nets.items() if net != "%s_lo_%s" % (group, name.rsplit("_", 1)[1])]
        if not low_nets or misnamed or high_net != group + "_hi":
            loose.append("%s has tie nets %s and %s" % (group, sorted(map(str, low_nets.values())), high_net))
            continue
        for net in list(low_nets.values()) + [high_net]:
            outsiders = [owner for owner, _pin in layout["nets"][net] if not owner.startswith(group + "_")]
            if outsiders:
                loose.append("%s ties %s" % (group, outsiders[0]))
            if len(layout["nets"][net]) - 1 > tie_loads:
                loose.append("%s drives %d inputs" % (net, len(layout["nets"][net]) - 1))
        for suffix, name in members:
            if re.match(r"^tie(lo_\d+|hi)$", suffix) or name in used:
                continue
            for pin, direction in cells[components[name]["master"]]["pins"].items():
                if cells[components[name]["master"]].get("use", {}).get(pin) in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if direction == "INPUT" and net not in low_nets.values():
                    loose.append("%s/%s on %s" % (name, pin, net))
                elif direction == "OUTPUT" and net is not None and len(layout["nets"][net]) > 1:
                    loose.append("%s/%s drives %s" % (name, pin, net))
    report.check(not loose, "every %sspare input on one of its group's tie-low nets, at most %d on each, "
                 "every output open" % ("unused " if used else "", tie_loads) +
                 (" (%d faults, such as %s)" % (len(loose), loose[0]) if loose else ""))

    # Reach of every register and SRAM pin
    # A group counts with its unused cells alone, and not at all once its
    # logic spares are used up.
    centres = {}
    for group, members in groups.items():
        members = [(suffix, name) for suffix, name in members if name not in used]
        if all(re.match(r"^tie(lo_\d+|hi)$", suffix) for suffix, _name in members):
            continue
        points = []
        for _suffix, name in members:
            box = box_of(components[name], cells, units)
            points.append(((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units))
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    if not centres:
        report.check(False, "registers and SRAM pins within %.0f um of a spare group (no group)" % reach)
        return

    def nearest(x, y):
        return min((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items())

    registers = []
    srams = []
    for name, component in components.items():
        master = cells[component["master"]]
        if name.startswith(prefix + "_"):
            continue
        if master["class"] == "BLOCK":
            for pin, (px, py) in master.get("shapes", {}).items():
                if master.get("use", {}).get(pin, "SIGNAL") == "SIGNAL":
                    srams.append(("%s/%s" % (name, pin), component["x"] / units + px, component["y"] / units + py))
        elif "CLK" in master["pins"] and ("Q" in master["pins"] or "Q_N" in master["pins"]):
            box = box_of(component, cells, units)
            registers.append((name, (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units))
    for label, points in (("registers", registers), ("SRAM pins", srams)):
        worst = max(((nearest(x, y), name) for name, x, y in points), default=None)
        far = [name for name, x, y in points if nearest(x, y)[0] > reach]
        report.check(points and not far, "%d %s within %.0f um of a spare group%s, farthest %s" % (
            len(points), label, reach, "'s unused spares" if used else "",
            "%.1f um (%s to %s)" % (worst[0][0], worst[1], worst[0][1]) if worst else "none") +
            (" (%d beyond)" % len(far) if far else ""))


def used_spares(path, prefix):
    """Spare instances of a connection list of instance, pin and net, and the lines not read."""
    used = set()
    unread = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            unread.append((number, line.strip()))
        elif words[0].startswith(prefix + "_"):
            used.add(words[0])
    return frozenset(used), unread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("--start", help="DEF at the start of placement, for the utilisation")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "tarawera_ecr.toml"))
    parser.add_argument("--used-spares", metavar="CONNECTIONS",
                        help="connection list of an ECO, whose spare instances are taken as used")
    arguments = parser.parse_args()

    report = Report()
    settings = tcl_settings(arguments.settings)
    used = frozenset()
    if arguments.used_spares:
        used, unread = used_spares(arguments.used_spares, settings["spare_prefix"])
        report.check(used and not unread, "%d spares named in %s" % (len(used), arguments.used_spares) +
                     (" (line %d not read: %s)" % unread[0] if unread else ""))
    cells = read_lef(lef_files())
    layout = read_def(arguments.placed)
    check_settings(report, settings)
    check_layers(report, layout)
    check_outline(report, layout, cells, settings)
    check_supply_sources(report, arguments.placed, arguments.config)
    if arguments.start:
        check_utilisation(report, read_def(arguments.start), cells, settings)
    boxes = check_macros(report, layout, cells, settings)
    check_pins(report, layout, pin_table(arguments.interface), boxes)
    if used:
        missing = sorted(used - set(layout["components"]))
        report.check(not missing, "every used spare is in the layout" + (" (%s)" % missing[0] if missing else ""))
        used &= set(layout["components"])
    check_scan(report, layout, cells, settings, used)
    check_spares(report, layout, cells, settings, used)
    print("%d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
