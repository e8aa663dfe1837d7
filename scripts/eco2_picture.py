# Cells and wires of ECO 2 around the register bank, drawn in KLayout
# (-rd def_file=IN.def -rd connections=eco/eco2/connections.txt -rd picture=OUT.png -rd picture_width=900)

import glob
import os
import re

import pya

STYLES = {
    "cell": 0xd8d8d8,
    "bank": 0x2a9d8f,
    "spare": 0xe08a1a,
    "used": 0xc03020,
    "tapped": 0x2f6fd0,
    "wire": 0x801010,
}
MARGIN = 60.0

used = set()
nets = set()
for line in open(connections):
    fields = line.split()
    if len(fields) == 3 and not line.startswith("#"):
        if fields[0].startswith("spare_"):
            used.add(fields[0])
        nets.add(fields[2])
if not used:
    raise RuntimeError("no spare cell in %s" % connections)

lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")]
lefs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")))
sizes = {}
for path in lefs:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s+SIZE (\S+) BY (\S+) ;", open(path).read(), re.M | re.S):
        sizes[name] = (float(width), float(height))

design = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))

# Cells on the patched nets, by the net section of the DEF
tapped = set()
wires = []
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", design, re.M | re.S).group(1)
for block in section.split(";\n"):
    match = re.match(r"\s*- (\S+)", block)
    if not match or match.group(1).replace("\\", "") not in nets:
        continue
    for instance, _pin in re.findall(r"\( (\S+) (\S+) \)", block):
        tapped.add(instance.replace("\\", ""))
    for layer, points in re.findall(r"(?:ROUTED|NEW) (Metal\d) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", block):
        path = []
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            last = path[-1] if path else (0, 0)
            path.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        if len(path) > 1:
            wires.append(path)
if not wires:
    raise RuntimeError("no routed wire of the patch in %s" % def_file)

cells = []
placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", design, re.M | re.S).group(1)
for name, master, x, y in placement.findall(section):
    if master not in sizes or "fill" in master:
        continue
    name = name.replace("\\", "")
    x, y = int(x) / units, int(y) / units
    width, height = sizes[master]
    if name in used:
        kind = "used"
    elif name.startswith("spare_"):
        kind = "spare"
    elif name in tapped:
        kind = "tapped"
    elif name.startswith("u_regs."):
        kind = "bank"
    else:
        kind = "cell"
    cells.append((kind, (x, y, x + width, y + height)))

points = [point for path in wires for point in path]
window = (min(p[0] for p in points) - MARGIN, min(p[1] for p in points) - MARGIN,
          max(p[0] for p in points) + MARGIN, max(p[1] for p in points) + MARGIN)

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("eco2")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(STYLES)}
for kind, box in sorted(cells, key=lambda cell: list(STYLES).index(cell[0])):
    if box[2] > window[0] and box[0] < window[2] and box[3] > window[1] and box[1] < window[3]:
        top.shapes(layers[kind]).insert(pya.DBox(*box))
for path in wires:
    top.shapes(layers["wire"]).insert(pya.DPath([pya.DPoint(*point) for point in path], 0.8))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, layer_index in layers.items():
    info = layout.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = STYLES[kind]
    node.frame_color = STYLES[kind]
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(*window))
width = int(picture_width)
height = int(width * (window[3] - window[1]) / (window[2] - window[0]))
view.save_image(picture, width, height)
print("%s: %d used spares, %d tapped cells, %d wire paths" % (picture, len(used), len(tapped - used), len(wires)))
