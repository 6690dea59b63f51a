# Picture of the tile from a placed or routed DEF
#
# klayout -zz -r derivative/flow/picture.py -rd def_file=DEF -rd platform=PLATFORM_DIR
#   -rd png=PNG -rd band=LEFT,RIGHT

import os
import re
import sys

import pya

platform = os.path.abspath(platform)
def_path = os.path.abspath(def_file)
band_left, band_right = (float(value) for value in band.split(","))
width_pixels = 900

roles = {
    "u_wbuf0": ("window buffer", "#8fb4e3"),
    "u_wbuf1": ("window buffer", "#8fb4e3"),
    "u_metric": ("metric store", "#e8a87c"),
    "u_pair": ("pairwise table", "#b9a3d9"),
    "u_unary": ("unary table", "#9ccf9a"),
}


def fail(message):
    sys.stderr.write("picture: " + message + "\n")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Cell sizes
sizes = {}
lef_files = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "SL")]
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")]
for path in lef_files:
    if not os.path.isfile(path):
        fail("missing LEF " + path)
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))

# Components, pins and the M7 wires of signal and supply nets
units = 1000.0
die = None
components = {}
pins = []
signal_m7 = []
supply_m7 = []
section = None
pin = None
segment = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+M7\s+(\d+\s+)?(?:\+\s+SHAPE\s+\S+\s+)?"
                     r"\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
with open(def_path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if section == "COMPONENTS" and words[0] == "-":
            at = words.index("(")
            components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1]}
            elif "LAYER" in words:
                at = words.index("LAYER")
                pin["layer"] = words[at + 1]
                pin["box"] = [int(words[at + 3]), int(words[at + 4]), int(words[at + 7]), int(words[at + 8])]
            elif ("PLACED" in words or "FIXED" in words) and pin and "box" in pin:
                at = words.index("(")
                x, y = int(words[at + 1]), int(words[at + 2])
                box = pin["box"]
                pins.append((pin["name"], pin["layer"], pya.Box(x + box[0], y + box[1], x + box[2], y + box[3])))
        elif section in ("NETS", "SPECIALNETS"):
            found = segment.search(line)
            if found:
                width, x0, y0, x1, y1 = found.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                if section == "NETS":
                    signal_m7.append((x0, y0, x1, y1))
                else:
                    supply_m7.append((x0, y0, x1, y1, int(width or 0)))

if die is None or not components:
    fail("no die area or components in " + def_path)


def cell_box(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    width, height = int(round(width * units)), int(round(height * units))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)


layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("tile")
numbers = {}


def shapes(name):
    if name not in numbers:
        numbers[name] = layout.layer(len(numbers) + 1, 0, name)
    return top.shapes(numbers[name])


text_generator = pya.TextGenerator.default_generator()


def label(name, text, x, y, height, vertical=False):
    region = text_generator.text(text, layout.dbu, height / units / text_generator.dheight())
    if vertical:
        region.transform(pya.Trans.R90)
    box = region.bbox()
    region.move(x - box.center().x, y - box.center().y)
    shapes(name).insert(region)


die_box = pya.Box(*die)
shapes("die").insert(die_box)
shapes("band").insert(pya.Box(int(band_left * units), die_box.bottom, int(band_right * units), die_box.top))

for name, (master, x, y, orient) in components.items():
    if master not in sizes:
        fail("no LEF size for " + master)
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if master.startswith("fakeram"):
        parts = plain(name).split(".")
        lane = re.match(r"lanes\[(\d+)\]$", parts[0])
        if not lane or parts[-2] not in roles:
            fail("macro of unknown role " + plain(name))
        role, colour = roles[parts[-2]]
        box = cell_box(name)
        shapes("macro " + role).insert(box)
        text = "%s, slot %s" % (role, lane.group(1))
        label("macro label", text, box.center().x, box.center().y, 2600, vertical=True)
        continue
    if re.match(r"spare_.+_[a-z0-9]+_\d+$", plain(name)):
        shapes("spare").insert(cell_box(name))
        continue
    shapes("logic").insert(cell_box(name))

for x0, y0, x1, y1 in signal_m7:
    shapes("signal M7").insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y1)], 64))
for x0, y0, x1, y1, width in supply_m7:
    shapes("supply M7").insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y1)], width))

# Signal pins are drawn larger than they are, so that a row of them shows;
# the supply pins are the spines.
for name, layer, box in pins:
    if name in ("VDD", "VSS"):
        continue
    if box.top == die_box.top or box.bottom == die_box.bottom:
        grown = pya.Box(box.left, box.bottom - 1500, box.right, box.top + 1500) & pya.Box(box.left, die_box.bottom - 1500, box.right, die_box.top + 1500)
    else:
        grown = pya.Box(box.left - 1500, box.bottom, box.right + 1500, box.top)
    shapes("pin " + layer).insert(grown)

print("picture: %d components, %d pins, %d signal M7 segments, %d supply M7 segments" %
      (len(components), len(pins), len(signal_m7), len(supply_m7)))

styles = [
    ("band", "#fff6cc", "#c8a800"),
    ("logic", "#c8c8c8", "#c8c8c8"),
    ("macro window buffer", "#8fb4e3", "#303030"),
    ("macro metric store", "#e8a87c", "#303030"),
    ("macro pairwise table", "#b9a3d9", "#303030"),
    ("macro unary table", "#9ccf9a", "#303030"),
    ("macro label", "#101010", "#101010"),
    ("supply M7", "#e0561b", "#e0561b"),
    ("signal M7", "#1f5fd0", "#1f5fd0"),
    ("spare", "#d01c1c", "#d01c1c"),
    ("pin M7", "#000000", "#000000"),
    ("pin M5", "#1a9a3c", "#1a9a3c"),
    ("pin M4", "#7a1fa0", "#7a1fa0"),
    ("pin M6", "#7a1fa0", "#7a1fa0"),
    ("die", "#ffffff", "#404040"),
]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame in styles:
    if name not in numbers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(numbers[name]).layer, index + 1)
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 3000
area = die_box.enlarged(margin, margin)
height_pixels = int(round(width_pixels * area.height() / area.width()))
box = pya.DBox(area.left * layout.dbu, area.bottom * layout.dbu, area.right * layout.dbu, area.top * layout.dbu)
view.save_image_with_options(os.path.abspath(png), width_pixels, height_pixels, 0, 3, 0, box, False)
print("picture: wrote %s, %d x %d" % (png, width_pixels, height_pixels))
