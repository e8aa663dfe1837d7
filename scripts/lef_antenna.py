#!/usr/bin/env python3
"""Antenna figures of the block's signal pins, written into its LEF abstract."""

import argparse
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


def lef_tokens(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            yield from line.replace(";", " ; ").split()


def skip_to_end(tokens, name=None):
    """Tokens up to END, or up to END name where a name is given."""
    for token in tokens:
        if token.upper() == "END":
            if name is None or next(tokens) == name:
                return
    raise InputError(f"LEF ends inside {name or 'a block'}")


def read_pin_view(tokens, pin_name, pin):
    for word in tokens:
        upper = word.upper()
        if upper == "END":
            if next(tokens) == pin_name:
                return
        elif upper == "PORT":
            skip_to_end(tokens)
        elif upper == "USE":
            pin["use"] = next(tokens).upper()
        elif upper == "DIRECTION":
            pin["direction"] = next(tokens).upper()
        elif upper == "ANTENNAGATEAREA":
            pin["gate"] += float(next(tokens))
            pin["has_gate"] = True
        elif upper == "ANTENNADIFFAREA":
            pin["diff"] += float(next(tokens))
            pin["has_diff"] = True
    raise InputError(f"LEF ends inside pin {pin_name}")


def read_lef(path, library):
    """Layers, vias and cell pins of one LEF file into library."""
    tokens = lef_tokens(path)
    for token in tokens:
        keyword = token.upper()
        if keyword in ("PROPERTYDEFINITIONS", "UNITS"):
            skip_to_end(tokens, token)
        elif keyword in ("SITE", "VIARULE", "NONDEFAULTRULE"):
            skip_to_end(tokens, next(tokens))
        elif keyword == "LAYER":
            name = next(tokens)
            layer = library["layers"].setdefault(name, {})
            for inner in tokens:
                upper = inner.upper()
                if upper == "END" and next(tokens) == name:
                    break
                if upper == "TYPE":
                    layer["type"] = next(tokens).upper()
                elif upper == "WIDTH" and "width" not in layer:
                    layer["width"] = float(next(tokens))
        elif keyword == "VIA":
            name = next(tokens)
            shapes = []
            current = None
            for inner in tokens:
                upper = inner.upper()
                if upper == "END" and next(tokens) == name:
                    break
                if upper == "LAYER":
                    current = next(tokens)
                elif upper == "RECT":
                    x1, y1, x2, y2 = (float(next(tokens)) for _ in range(4))
                    shapes.append((current, abs(x2 - x1) * abs(y2 - y1)))
            library["vias"][name] = shapes
        elif keyword == "MACRO":
            name = next(tokens)
            pins = library["cells"].setdefault(name, {})
            for inner in tokens:
                upper = inner.upper()
                if upper == "END":
                    if next(tokens) == name:
                        break
                elif upper == "OBS":
                    skip_to_end(tokens)
                elif upper == "PIN":
                    pin_name = next(tokens)
                    pin = pins.setdefault(pin_name, {"gate": 0.0, "diff": 0.0, "use": "SIGNAL"})
                    read_pin_view(tokens, pin_name, pin)
            else:
                raise InputError(f"LEF ends inside macro {name}")


def def_statements(handle):
    """DEF statements, each as a list of tokens up to its semicolon."""
    statement = []
    for line in handle:
        words = line.split()
        if not statement and len(words) == 2 and words[0] == "END":
            yield words
            continue
        for token in words:
            if token == ";":
                yield statement
                statement = []
            elif token.endswith(";") and token != ";" and not token.startswith("("):
                statement.append(token[:-1])
                yield statement
                statement = []
            else:
                statement.append(token)
    if statement:
        raise InputError("DEF ends inside a statement")


def read_def(path):
    design = {"units": None, "vias": {}, "components": {}, "pins": {}, "nets": {}, "rules": {}}
    section = None
    sections_seen = set()
    with open(path) as handle:
        for statement in def_statements(handle):
            if not statement:
                continue
            head = statement[0]
            if head == "END" and len(statement) == 2:
                if statement[1] == section:
                    section = None
                continue
            if section is None:
                if head == "UNITS":
                    design["units"] = float(statement[3])
                elif head in ("VIAS", "COMPONENTS", "PINS", "NETS", "NONDEFAULTRULES",
                              "SPECIALNETS", "FILLS", "BLOCKAGES", "REGIONS", "GROUPS"):
                    section = head
                    sections_seen.add(head)
                    # The first statement of a section is its count alone.
                    if len(statement) > 2:
                        raise InputError(f"unparsed DEF section head {statement[:6]}")
                continue
            if head != "-":
                continue
            if section == "VIAS":
                design["vias"][statement[1]] = generated_via(statement)
            elif section == "COMPONENTS":
                design["components"][statement[1]] = statement[2]
            elif section == "PINS":
                read_pin(statement, design)
            elif section == "NONDEFAULTRULES":
                widths = {}
                for at, token in enumerate(statement):
                    if token == "LAYER" and statement[at + 2] == "WIDTH":
                        widths[statement[at + 1]] = float(statement[at + 3])
                design["rules"][statement[1]] = widths
            elif section == "NETS":
                if "PIN" in statement[:8] or any(
                        statement[at] == "(" and statement[at + 1] == "PIN"
                        for at in range(2, len(statement) - 1)):
                    read_net(statement, design)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections_seen:
            raise InputError(f"DEF has no {needed} section")
    if design["units"] is None:
        raise InputError("DEF has no UNITS")
    return design


def generated_via(statement):
    """Cut and metal shapes of a via that the DEF generates from a rule."""
    words = {}
    for at, token in enumerate(statement):
        if token.startswith("+"):
            continue
        if statement[at - 1] == "+":
            words[token] = statement[at + 1:at + 7]
    if "VIARULE" not in words:
        raise InputError(f"via {statement[1]} is not given by a rule, which this script does not read")
    cut_x, cut_y = (float(value) for value in words["CUTSIZE"][:2])
    bottom, cut, top = words["LAYERS"][:3]
    space_x, space_y = (float(value) for value in words["CUTSPACING"][:2])
    enclosure = [float(value) for value in words["ENCLOSURE"][:4]]
    rows, columns = (int(value) for value in words.get("ROWCOL", ["1", "1"])[:2])
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    return {
        "cut": (cut, rows * columns * cut_x * cut_y),
        "metal": [
            (bottom, (array_x + 2 * enclosure[0]) * (array_y + 2 * enclosure[1])),
            (top, (array_x + 2 * enclosure[2]) * (array_y + 2 * enclosure[3])),
        ],
    }


def read_pin(statement, design):
    name = statement[1]
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    at = 2
    while at < len(statement):
        token = statement[at]
        if token == "NET":
            pin["net"] = statement[at + 1]
        elif token == "DIRECTION":
            pin["direction"] = statement[at + 1]
        elif token == "USE":
            pin["use"] = statement[at + 1]
        elif token == "LAYER":
            values = [statement[at + 3], statement[at + 4], statement[at + 7], statement[at + 8]]
            x1, y1, x2, y2 = (float(value) for value in values)
            pin["shapes"].append((statement[at + 1], abs(x2 - x1) * abs(y2 - y1)))
        at += 1
    design["pins"][name] = pin


def read_net(statement, design):
    name = statement[1]
    net = {"connections": [], "wires": defaultdict(float), "cuts": defaultdict(float), "rule": None}
    at = 2
    while at < len(statement) and statement[at] == "(":
        net["connections"].append((statement[at + 1], statement[at + 2]))
        at += 4
    routes = []
    while at < len(statement):
        token = statement[at]
        if token == "+" and statement[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            at += 2
            routes.append([])
            continue
        if token == "+" and statement[at + 1] == "NONDEFAULTRULE":
            net["rule"] = statement[at + 2]
            at += 3
            continue
        if token == "+" and statement[at + 1] in ("USE", "SOURCE", "WEIGHT"):
            at += 3
            continue
        if token == "NEW":
            routes.append([])
            at += 1
            continue
        if not routes:
            raise InputError(f"unparsed DEF net {name} near {statement[at:at + 6]}")
        routes[-1].append(token)
        at += 1
    design["nets"][name] = net
    net["routes"] = routes


def route_area(name, net, design, library):
    """Metal area on each layer and cut area of each cut layer, in um2."""
    scale = design["units"]
    widths = design["rules"].get(net["rule"], {}) if net["rule"] else {}
    if net["rule"] and not widths:
        raise InputError(f"net rule {net['rule']} is not in the DEF")
    metal = defaultdict(float)
    cuts = defaultdict(float)
    for route in net["routes"]:
        layer = route[0]
        if layer not in library["layers"]:
            raise InputError(f"layer {layer} is not in the LEF")
        at = 1
        # TAPER takes a wire of a net with a rule back to the default width.
        if len(route) > 1 and route[1] == "TAPER":
            at = 2
            width = library["layers"][layer]["width"] * scale
        elif layer in widths:
            width = widths[layer]
        else:
            width = library["layers"][layer]["width"] * scale
        points = []
        last = None
        while at < len(route):
            token = route[at]
            if token == "(":
                close = route.index(")", at)
                values = route[at + 1:close]
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                last = (x, y)
                points.append(last)
                at = close + 1
            elif token == "RECT":
                x1, y1, x2, y2 = (float(value) for value in route[at + 2:at + 6])
                metal[layer] += abs(x2 - x1) * abs(y2 - y1) / scale ** 2
                at += 7
            elif token == "MASK":
                at += 2
            elif token == "VIRTUAL":
                at += 1
            elif token in design["vias"]:
                via = design["vias"][token]
                cuts[via["cut"][0]] += via["cut"][1] / scale ** 2
                for via_layer, area in via["metal"]:
                    metal[via_layer] += area / scale ** 2
                at += 1
            elif token in library["vias"]:
                for via_layer, area in library["vias"][token]:
                    kind = library["layers"].get(via_layer, {}).get("type")
                    if kind == "CUT":
                        cuts[via_layer] += area
                    elif kind == "ROUTING":
                        metal[via_layer] += area
                at += 1
            else:
                raise InputError(f"unparsed route word {token!r} in net {name}")
        if len(points) >= 2:
            length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
            # Wires run half their width past each end point.
            metal[layer] += (length + width) * width / scale ** 2
    return metal, cuts


def pin_figures(name, design, library):
    pin = design["pins"][name]
    figures = {"gate": 0.0, "diff": 0.0, "metal": defaultdict(float), "cuts": defaultdict(float),
               "cells": []}
    for layer, area in pin["shapes"]:
        figures["metal"][layer] += area / design["units"] ** 2
    if pin["net"] is None:
        return figures
    net = design["nets"].get(pin["net"])
    if net is None:
        raise InputError(f"net {pin['net']} of pin {name} is not among the DEF's nets")
    for instance, cell_pin in net["connections"]:
        if instance == "PIN":
            continue
        master = design["components"].get(instance)
        if master is None:
            raise InputError(f"instance {instance} on {name} is not among the DEF's components")
        if master not in library["cells"]:
            raise InputError(f"cell {master} on {name} is not in the LEF files")
        view = library["cells"][master].get(cell_pin)
        if view is None:
            raise InputError(f"cell {master} has no pin {cell_pin}")
        if not view.get("has_gate") and not view.get("has_diff"):
            raise InputError(f"{master}/{cell_pin} on {name} has no antenna figure in the LEF")
        figures["gate"] += view["gate"]
        figures["diff"] += view["diff"]
        figures["cells"].append(f"{master}/{cell_pin}")
    metal, cuts = route_area(pin["net"], net, design, library)
    for layer, area in metal.items():
        figures["metal"][layer] += area
    for layer, area in cuts.items():
        figures["cuts"][layer] += area
    return figures


def antenna_lines(figures, layer_order, top_layer):
    lines = []
    for layer in sorted(figures["metal"], key=layer_order.index):
        lines.append(f"    ANTENNAPARTIALMETALAREA {figures['metal'][layer]:.4f} LAYER {layer} ;")
    for layer in sorted(figures["cuts"], key=layer_order.index):
        lines.append(f"    ANTENNAPARTIALCUTAREA {figures['cuts'][layer]:.4f} LAYER {layer} ;")
    if figures["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {figures['diff']:.4f} LAYER {top_layer} ;")
    if figures["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"    ANTENNAGATEAREA {figures['gate']:.4f} LAYER {top_layer} ;")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--abstract", required=True, help="LEF abstract of the block")
    parser.add_argument("--out", required=True, help="abstract with the antenna figures")
    parser.add_argument("--table", help="tab-separated figures of every pin")
    arguments = parser.parse_args()

    try:
        library = {"layers": {}, "vias": {}, "cells": {}}
        for path in arguments.lef:
            read_lef(path, library)
        if not library["cells"] or not any("width" in layer for layer in library["layers"].values()):
            raise InputError("the LEF files give no routing layer or no cell")
        layer_order = list(library["layers"])
        design = read_def(arguments.def_file)

        with open(arguments.abstract) as handle:
            abstract = handle.read().split("\n")
        output = []
        rows = []
        written = 0
        at = 0
        while at < len(abstract):
            line = abstract[at]
            match = re.match(r"^  PIN (\S+)$", line)
            if not match:
                output.append(line)
                at += 1
                continue
            name = match.group(1)
            end = abstract.index(f"  END {name}", at)
            body = abstract[at + 1:end]
            use = next((re.search(r"USE (\w+)", item).group(1) for item in body if "USE " in item), "SIGNAL")
            if use in ("POWER", "GROUND"):
                output.extend(abstract[at:end + 1])
                at = end + 1
                continue
            if name not in design["pins"]:
                raise InputError(f"pin {name} of the abstract is not in the DEF")
            port_layers = {re.match(r"\s+LAYER (\S+)", item).group(1) for item in body
                           if re.match(r"\s+LAYER \S+ ;", item)}
            if len(port_layers) != 1:
                raise InputError(f"pin {name} has shapes on {sorted(port_layers)}, not on one layer")
            top_layer = port_layers.pop()
            figures = pin_figures(name, design, library)
            kept = [item for item in body if not item.strip().startswith("ANTENNA")]
            use_at = next(index for index, item in enumerate(kept) if item.strip().startswith("USE "))
            kept[use_at + 1:use_at + 1] = antenna_lines(figures, layer_order, top_layer)
            output.append(line)
            output.extend(kept)
            output.append(abstract[end])
            written += 1
            total_metal = sum(figures["metal"].values())
            rows.append(f"{name}\t{figures['gate']:.4f}\t{figures['diff']:.4f}\t{total_metal:.4f}\t"
                        + " ".join(figures["cells"]))
            at = end + 1
        if written == 0:
            raise InputError("the abstract has no signal pin")
    except (InputError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"lef_antenna: {type(error).__name__}: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("pin\tgate_um2\tdiff_um2\tmetal_um2\tcell_pins\n")
            handle.write("\n".join(rows) + "\n")
    print(f"lef_antenna: {written} signal pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
