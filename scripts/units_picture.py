# Placed cells by unit, from the shape list of layout_picture.tcl

import pya

# Unit colours and the label drawn at the middle of each unit
STYLES = {
    "lanes": 0x4f7fd0,
    "spine": 0xe0522d,
    "broadcast": 0xf09a3a,
    "reference": 0xe8b820,
    "loop": 0x3aa05a,
    "capture": 0x9a5cc8,
    "host": 0x20b0b8,
    "macro": 0x707070,
    "pin": 0x000000,
    "die": 0x000000,
}
# Pins are far smaller than a pixel, so each is drawn as a marker this large (um).
PIN_MARKER = 14.0

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("units")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(STYLES)}
text_layer = layout.layer(100, 0)
boxes = {kind: [] for kind in STYLES}

with open(shapes) as handle:
    for line in handle:
        kind, name, *values = line.rstrip("\n").split("\t")
        if kind not in STYLES:
            raise RuntimeError(f"unknown shape kind {kind} in {shapes}")
        x1, y1, x2, y2 = (float(value) for value in values)
        if kind == "pin":
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            half = PIN_MARKER / 2
            x1, y1, x2, y2 = x - half, y - half, x + half, y + half
        boxes[kind].append((x1, y1, x2, y2))
        box = pya.DBox(x1, y1, x2, y2)
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2),
                                                       pya.DPoint(x1, y2), pya.DPoint(x1, y1)], 4.0))
        else:
            top.shapes(layers[kind]).insert(box)
        if kind == "macro":
            label = name.split(".")[-2].replace("u_", "").replace("_sram", "")
            top.shapes(text_layer).insert(pya.DText(label, box.center().x, box.center().y))

for kind in ("lanes", "spine", "broadcast", "reference", "loop", "capture", "host"):
    if not boxes[kind]:
        raise RuntimeError(f"no cell of the unit {kind} in {shapes}")
    xs = sorted((box[0] + box[2]) / 2 for box in boxes[kind])
    ys = sorted((box[1] + box[3]) / 2 for box in boxes[kind])
    top.shapes(text_layer).insert(pya.DText(kind, xs[len(xs) // 2], ys[len(ys) // 2]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "45")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, layer_index in list(layers.items()) + [("text", text_layer)]:
    info = layout.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    color = STYLES.get(kind, 0x000000)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if kind not in ("die",) else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
die = boxes["die"][0]
width = int(picture_width)
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 20
view.save_image(picture, width, height)
