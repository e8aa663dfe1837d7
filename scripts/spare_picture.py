# Spare groups of a layout over its SRAMs and group grid, drawn in KLayout
# (-rd def_file=IN.def -rd settings=flow/settings.tcl -rd picture=OUT.png -rd picture_width=900)

import glob
import math
import os
import re

import pya

STYLES = {
    "die": 0x000000,
    "grid": 0xb0b0b0,
    "reach": 0xd8e4f4,
    "halo": 0xe0e0e0,
    "macro": 0x707070,
    "moved": 0xc03020,
    "lane": 0x2f6fd0,
    "north": 0xe08a1a,
}
# Groups are small against the die, so each is drawn as a marker this large (um).
GROUP_MARKER = 24.0


def setting(text, name):
    match = re.search(r"^set %s (\S+)" % name, text, re.M)
    if not match:
        raise RuntimeError("no setting %s" % name)
    return match.group(1)


text = open(settings).read()
prefix = setting(text, "spare_prefix")
columns = int(setting(text, "spare_columns"))
rows = int(setting(text, "spare_rows"))
lane_rows = int(setting(text, "spare_lane_rows"))
halo = float(setting(text, "macro_halo"))
reach = float(setting(text, "spare_reach"))

lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")]
lefs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")))
sizes = {}
for path in lefs:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s+SIZE (\S+) BY (\S+) ;", open(path).read(), re.M | re.S):
        sizes[name] = (float(width), float(height))

design = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
numbers = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", design).group(1))]
die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
row_boxes = [(int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units)
             for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) ", design, re.M)]
core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
        max(box[2] for box in row_boxes), max(box[1] for box in row_boxes) + 3.78)

macros = []
groups = {}
placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", design, re.M | re.S).group(1)
for name, master, x, y, _orient in placement.findall(section):
    x, y = int(x) / units, int(y) / units
    if master.startswith("RM_IHPSG13"):
        width, height = sizes[master]
        macros.append((x, y, x + width, y + height))
    elif name.startswith(prefix + "_"):
        group = re.match(r"(%s_r\d+_c\d+)_" % re.escape(prefix), name).group(1)
        width, height = sizes[master]
        groups.setdefault(group, []).append((x + width / 2, y + height / 2))
if not groups:
    raise RuntimeError("no spare cell in %s" % def_file)

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("spares")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(STYLES)}


def outline(kind, box, width):
    x1, y1, x2, y2 = box
    points = [pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2), pya.DPoint(x1, y2), pya.DPoint(x1, y1)]
    top.shapes(layers[kind]).insert(pya.DPath(points, width))


outline("die", die, 4.0)
pitch_x = (core[2] - core[0]) / columns
pitch_y = (core[3] - core[1]) / rows
for column in range(1, columns):
    x = core[0] + column * pitch_x
    top.shapes(layers["grid"]).insert(pya.DPath([pya.DPoint(x, core[1]), pya.DPoint(x, core[3])], 2.0))
for row in range(1, rows):
    y = core[1] + row * pitch_y
    top.shapes(layers["grid"]).insert(pya.DPath([pya.DPoint(core[0], y), pya.DPoint(core[2], y)], 2.0))
for box in macros:
    top.shapes(layers["halo"]).insert(pya.DBox(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    top.shapes(layers["macro"]).insert(pya.DBox(*box))

for group, points in sorted(groups.items()):
    row, column = (int(value) for value in re.match(r".*_r(\d+)_c(\d+)$", group).groups())
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    grid_x = core[0] + (column + 0.5) * pitch_x
    grid_y = core[1] + (row + 0.5) * pitch_y
    circle = [pya.DPoint(x + reach * math.cos(step * math.pi / 32), y + reach * math.sin(step * math.pi / 32))
              for step in range(65)]
    top.shapes(layers["reach"]).insert(pya.DPath(circle, 2.0))
    if math.hypot(x - grid_x, y - grid_y) > GROUP_MARKER / 2:
        top.shapes(layers["moved"]).insert(pya.DPath([pya.DPoint(grid_x, grid_y), pya.DPoint(x, y)], 4.0))
    kind = "lane" if row < lane_rows else "north"
    half = GROUP_MARKER / 2
    top.shapes(layers[kind]).insert(pya.DBox(x - half, y - half, x + half, y + half))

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
view.zoom_box(pya.DBox(die[0] - 10, die[1] - 10, die[2] + 10, die[3] + 10))
width = int(picture_width)
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 20
view.save_image(picture, width, height)
print("%s: %d groups, %d spare cells" % (picture, len(groups), sum(len(points) for points in groups.values())))
