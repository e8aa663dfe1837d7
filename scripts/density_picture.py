# Density map of one layer of a GDS, drawn fill included, in square tiles

import pya

# Drawing and fill datatypes of the layers that the picture can show
LAYERS = {
    "Activ": (1, (0, 22)),
    "GatPoly": (5, (0, 22)),
    "Metal1": (8, (0, 22)),
    "Metal2": (10, (0, 22)),
    "Metal3": (30, (0, 22)),
    "Metal4": (50, (0, 22)),
    "Metal5": (67, (0, 22)),
    "TopMetal1": (126, (0, 22)),
}
# Upper bounds of the colour bins (density in %), light to dark
BINS = [(15, 0xd73027), (25, 0xfc8d59), (35, 0xfee08b), (50, 0xd9ef8b), (65, 0x91cf60), (101, 0x1a9850)]

if layer_name not in LAYERS:
    raise RuntimeError(f"unknown layer {layer_name}")
tile = float(tile_size)

source = pya.Layout()
source.read(gds)
top_cells = source.top_cells()
if len(top_cells) != 1:
    raise RuntimeError(f"{gds} has {len(top_cells)} top cells")
top = top_cells[0]
number, datatypes = LAYERS[layer_name]
region = pya.Region()
for datatype in datatypes:
    index = source.find_layer(number, datatype)
    if index is not None:
        region += pya.Region(top.begin_shapes_rec(index))
if region.is_empty():
    raise RuntimeError(f"no shape on {layer_name} in {gds}")
region.merge()
die = top.dbbox()


class Tiles(pya.TileOutputReceiver):
    def __init__(self):
        self.density = {}

    def put(self, ix, iy, tile_box, obj, dbu, clip):
        self.density[(ix, iy)] = (tile_box, obj)


tiles = Tiles()
processor = pya.TilingProcessor()
processor.input("shapes", region)
processor.dbu = source.dbu
processor.tile_size(tile, tile)
processor.tile_origin(die.left, die.bottom)
processor.output("density", tiles)
processor.var("tile_area", tile * tile / source.dbu / source.dbu)
processor.queue("_output(density, to_f((shapes & _tile).area) / to_f(_tile.bbox.area))")
processor.threads = int(threads)
processor.execute("density map")
if not tiles.density:
    raise RuntimeError("the tiling gave no tile")

# Picture: one layer for each colour bin
picture_layout = pya.Layout()
picture_layout.dbu = 0.01
cell = picture_layout.create_cell("density")
bin_layers = [picture_layout.layer(index + 1, 0) for index in range(len(BINS))]
frame_layer = picture_layout.layer(100, 0)
values = []
for (tile_box, value) in tiles.density.values():
    box = pya.DBox(tile_box.left * source.dbu, tile_box.bottom * source.dbu,
                   tile_box.right * source.dbu, tile_box.top * source.dbu) & die
    if box.empty() or box.area() < 0.25 * tile * tile:
        continue
    percent = 100.0 * value
    values.append(percent)
    for index, (limit, _) in enumerate(BINS):
        if percent < limit:
            cell.shapes(bin_layers[index]).insert(box)
            break
cell.shapes(frame_layer).insert(pya.DPath([die.p1, pya.DPoint(die.right, die.bottom), die.p2,
                                           pya.DPoint(die.left, die.top), die.p1], 4.0))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.clear_layers()
for index, (limit, color) in enumerate(BINS):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0@1"
node.fill_color = 0x000000
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = int(picture_width)
height = int(width * die.height() / die.width()) + 20
view.save_image(picture, width, height)

values.sort()
print(f"{layer_name}: {len(values)} tiles of {tile:g} um, density {values[0]:.1f} to {values[-1]:.1f}%, "
      f"median {values[len(values) // 2]:.1f}%, {sum(1 for v in values if v < 25)} tiles below 25%")
