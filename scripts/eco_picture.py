# Cells that an ECO added and removed, over the release's placement
#
# klayout -zz -r scripts/eco_picture.py -rd start=START.def -rd final=FINAL.def
#   -rd picture=OUT.png -rd picture_width=1200

import re

import pya

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)")
# Each cell is drawn as a marker of one row height (um), since only where the
# cells lie matters here.
MARKER = 3.78
STYLES = {"kept": 0xd0d0d0, "macro": 0x707070, "removed": 0x2060e0, "added": 0xe02020}


def components(path):
    cells = {}
    units = 1000
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and "fill" not in match.group(2):
                    cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return cells


before = components(start)
after = components(final)
changed = [name for name in after if name not in before] + [name for name in before if name not in after]
if not changed:
    raise RuntimeError("the ECO changed no cell")

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("eco")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(STYLES)}
for kind, cells in (("kept", {n: c for n, c in before.items() if n in after}),
                    ("removed", {n: c for n, c in before.items() if n not in after}),
                    ("added", {n: c for n, c in after.items() if n not in before})):
    for name, (master, x, y) in cells.items():
        size = 40.0 if master.startswith("RM_") else MARKER
        top.shapes(layers["macro" if master.startswith("RM_") else kind]).insert(
            pya.DBox(x, y, x + size, y + MARKER))

# The window holds every added and removed cell, with a margin.
xs = [(after.get(name) or before.get(name))[1] for name in changed]
ys = [(after.get(name) or before.get(name))[2] for name in changed]
margin = 60.0
window = pya.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, layer_index in layers.items():
    info = layout.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = STYLES[kind]
    node.frame_color = STYLES[kind]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(window)
width = int(picture_width)
view.save_image(picture, width, int(width * window.height() / window.width()))
added = sum(1 for name in after if name not in before)
removed = sum(1 for name in before if name not in after)
print(f"eco picture: {added} cells added, {removed} removed, window {window}")
