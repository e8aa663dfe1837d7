# GDS of the routed layout with the layouts of its cells and SRAMs, in KLayout
# (-rd def_file=IN.def -rd gds_file=OUT.gds)

import os

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
masters = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]


def view(master, kind):
    for folder in (kit, sram):
        path = os.path.join(folder, kind, master + "." + kind)
        if os.path.exists(path):
            return path
    raise FileNotFoundError("no %s view of %s" % (kind, master))


# Routed layout
# The LEF and map paths are given in full, because the technology file's own
# paths count from the DEF's folder and the vias would be lost without a word.
technology = pya.Technology()
technology.load(os.path.join(kit, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(kit, "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "lef", "sg13g2_stdcell.lef"),
] + [view(master, "lef") for master in masters]
options.lefdef_config.map_file = os.path.join(kit, "sg13g2.map")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts in place of the abstracts
cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in [os.path.join(kit, "gds", "sg13g2_stdcell.gds")] + [view(master, "gds") for master in masters]:
    layout.read(path, cells)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    raise RuntimeError("cells without a layout: " + ", ".join(sorted(empty)[:8]))

# Activ fill
# Activ filler goes only where no cell or macro is, that is between the core
# and the die edge and in the macro halos and channels, which have no rows.
# It keeps the kit's spacings to the front-end layers of the cells around it
# and 1 um from the die edge, for the chip's shapes beyond it. The squares
# step from the die origin on the 5 nm grid, largest first.
def dbu(microns):
    return int(round(microns / layout.dbu))


def layer_region(number, datatype, search):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, top, index, search, False))


die_index = layout.find_layer(189, 4)
if die_index is None or top.shapes(die_index).is_empty():
    raise RuntimeError("no die area in " + def_file)
die = pya.Region(top.shapes(die_index)).bbox()

front_end = [(1, 0), (5, 0), (31, 0)]
device_cells = set()
for cell in layout.each_cell():
    if any(layout.find_layer(*pair) is not None and not cell.bbox(layout.find_layer(*pair)).empty()
           for pair in front_end):
        device_cells.add(cell.cell_index())
occupied = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in device_cells:
        occupied.insert(instance.bbox())
free = pya.Region(die.enlarged(-dbu(1.0), -dbu(1.0))) - occupied
search = free.sized(dbu(1.5))

# Spacings of AFil.c1, AFil.c, AFil.d, AFil.e and AFil.i, and Activ:nofill
spacings = [
    ([(1, 0)], 0.42),
    ([(5, 0), (6, 0)], 1.1),
    ([(31, 0), (32, 0)], 1.0),
    ([(26, 0)], 1.0),
    ([(46, 21)], 1.5),
    ([(1, 23)], 0.0),
]
allowed = free
for layers, spacing in spacings:
    blocked = pya.Region()
    for number, datatype in layers:
        blocked += layer_region(number, datatype, search)
    allowed -= blocked.sized(dbu(spacing))

activ_fill = layout.layer(1, 22)
scratch = layout.create_cell("activ_fill_scratch")
pitch_space = dbu(0.42)
remaining = allowed
for size in (5.0, 3.0, 2.0, 1.0):
    side = dbu(size)
    square = layout.create_cell("activ_fill_%g" % size)
    square.shapes(activ_fill).insert(pya.Box(0, 0, side, side))
    left = pya.Region()
    scratch.fill_region(remaining, square.cell_index(), pya.Box(0, 0, side, side),
                        pya.Vector(side + pitch_space, 0), pya.Vector(0, side + pitch_space),
                        pya.Point(die.left, die.bottom), left, pya.Vector(pitch_space, pitch_space), None)
    remaining = left
scratch.flatten(True)
fill = pya.Region(scratch.shapes(activ_fill))
top.shapes(activ_fill).insert(fill)
layout.delete_cell(scratch.cell_index())
print("Activ fill: %d squares, %.0f um2 in %.0f um2 free of cells" %
      (fill.count(), fill.area() * layout.dbu ** 2, free.area() * layout.dbu ** 2))

layout.write(gds_file)
print("wrote %s with top cell %s" % (gds_file, top.name))
