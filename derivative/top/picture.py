# Picture of the top's DEF: the tiles, the bus repeaters, the port registers,
# the spare modules and the other standard cells
#
# klayout -zz -r derivative/top/picture.py -rd def_file=DEF -rd png=PNG

import re
import sys

import pya

text = open(def_file).read()
if "COMPONENTS" not in text:
    sys.stderr.write("picture: no components in " + def_file + "\n")
    sys.exit(1)
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
die = [int(n) for n in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
kinds = {"die": "#808080", "tile": "#d8d8d8", "cell": "#505050", "register": "#1f5fd0", "repeater": "#e0561b", "spare": "#d01f2f"}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
top.shapes(layers["die"]).insert(pya.Box(*die))

tiles = 0
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master.startswith(("TAPCELL", "FILLER")):
        continue
    if master == "bc_lane_pair":
        top.shapes(layers["tile"]).insert(pya.Box(x, y, x + 154170, y + 117990))
        label = re.search(r"tiles\\?\[(\d)\\?\]", name).group(1)
        top.shapes(layers["die"]).insert(pya.Text("tile " + label, x + 60000, y + 55000))
        tiles += 1
        continue
    if name.startswith("bus_"):
        kind, width = "repeater", 600
    elif name.startswith("spare_"):
        kind, width = "spare", 800
    elif re.match(r"u_(feedthrough|window_trunk)\\?\.", name) and master.startswith("SDF"):
        kind, width = "register", 1400
    else:
        kind, width = "cell", 400
    top.shapes(layers[kind]).insert(pya.Box(x, y, x + width, y + 270))
if tiles != 4:
    sys.stderr.write("picture: %d tiles in %s\n" % (tiles, def_file))
    sys.exit(1)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    for kind, index in layers.items():
        if index == properties.layer_index():
            colour = int(kinds[kind][1:], 16)
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0 if kind in ("tile", "register", "repeater", "cell", "spare") else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.zoom_box(pya.DBox(die[0] / 1000.0, die[1] / 1000.0, die[2] / 1000.0, die[3] / 1000.0))
view.save_image(png, 300, 900)
print("picture: wrote " + png)
