# GDS of the top's final DEF with the kit's cell layouts and the tile's GDS,
# cells and tiles kept as instances
#
# klayout -zz -r derivative/top/gds.py -rd def_file=DEF -rd gds_file=GDS
#   -rd platform=PLATFORM_DIR -rd tile_lef=LEF -rd tile_gds=GDS

import os
import sys

import pya

platform = os.path.abspath(platform)
def_path = os.path.abspath(def_file)
out_path = os.path.abspath(gds_file)
macros = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"]
tile = "bc_lane_pair"


# KLayout drops the message of sys.exit with a string and returns 0, so the
# message is printed here and the exit status given as a number.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# Technology and LEF files
# The .lyt names its technology LEF relative to the DEF's folder, and the
# GDS loses every via without a word if that path does not resolve, so the
# LEF files are given here by absolute path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
] + [os.path.join(platform, "lef", name + ".lef") for name in macros] + [os.path.abspath(tile_lef)]
for path in lef_files:
    if not os.path.isfile(path):
        fail("gds: missing LEF " + path)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top is None:
    fail("gds: no top cell in " + def_path)

# Cell layouts
# The DEF reader leaves each standard cell and the tile as an empty cell of
# its name. The tile's GDS is read first and fills the tile's cell; the
# kit's GDS then replaces every standard cell, the tile's included, with the
# kit's shapes, so none is drawn twice. Unused cells are dropped afterwards.
if not os.path.isfile(tile_gds):
    fail("gds: missing tile layout " + tile_gds)
tile_options = pya.LoadLayoutOptions()
tile_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
layout.read(os.path.abspath(tile_gds), tile_options)
if layout.cell(tile) is None or layout.cell(tile).is_empty():
    fail("gds: the tile's GDS gave no " + tile)
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for flavour in ("L", "SL"):
    cell_gds = os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour)
    if not os.path.isfile(cell_gds):
        fail("gds: missing cell layouts " + cell_gds)
    layout.read(cell_gds, cell_options)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

# Every placed cell must have a layout now, except the fakeram macros, for
# which the kit ships none, inside the tiles.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or cell.name in macros:
        continue
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    fail("gds: cells without a layout: " + " ".join(sorted(empty)))

vias = [layout.cell(index).name for index in top.each_child_cell()
        if "VIA" in layout.cell(index).name.upper()]
if not vias:
    fail("gds: no via cells, the technology LEF was not read")

print("gds: top %s, %d child cells, %d via cells, %d instances" %
      (top.name, len(list(top.each_child_cell())), len(vias), top.child_instances()))
layout.write(out_path)
print("gds: wrote " + out_path)
