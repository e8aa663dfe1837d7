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
layout.write(gds_file)
print("wrote %s with top cell %s" % (gds_file, top.name))
