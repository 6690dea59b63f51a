# Picture of a top DEF: the outlines of its tiles and standard cells
#
# klayout -zz -r derivative/top/picture.py -rd def_file=DEF -rd tile_lef=LEF
#   -rd platform=PLATFORM_DIR -rd png=PNG

import os
import sys

import pya

lefs = [os.path.join(platform, "lef", name) for name in
        ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
lefs.append(os.path.abspath(tile_lef))
for path in lefs:
    if not os.path.isfile(path):
        sys.stderr.write("picture: missing " + path + "\n")
        sys.exit(1)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False

# Labels of the cell outlines are left out
layout = pya.Layout(True)
layout.read(os.path.abspath(def_file), options)
for index in layout.layer_indexes():
    for cell in layout.each_cell():
        texts = [shape for shape in cell.shapes(index).each(pya.Shapes.STexts)]
        for shape in texts:
            cell.shapes(index).erase(shape)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

colours = {"OUTLINE": "#404040"}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source_name.split(".")[0] if properties.source_name else ""
    layer = view.cellview(properties.cellview()).layout().get_info(properties.layer_index()).name
    wanted = None
    for key, colour in colours.items():
        if layer.startswith(key):
            wanted = colour
    properties.visible = wanted is not None
    if wanted:
        properties.fill_color = int(wanted[1:], 16)
        properties.frame_color = int(wanted[1:], 16)
        properties.dither_pattern = 1 if layer.startswith("OUTLINE") else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(os.path.abspath(png), 400, 1200)
print("picture: wrote " + png)
