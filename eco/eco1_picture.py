# Picture of the nets that ECO 1 routed, written by make eco1-picture
#
# klayout -zz -r eco/eco1_picture.py -rd start_def=DEF -rd eco_def=DEF -rd png=PNG

import re
import sys

import pya

width_pixels = 400
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print("eco1 picture: " + message)
    sys.exit(1)


# Net entries, macro boxes and die of a DEF
def read_def(path):
    nets = {}
    macros = []
    die = None
    units = None
    section = None
    name = None
    body = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fake"):
                at = words.index("(")
                macros.append((words[2], int(words[at + 1]), int(words[at + 2])))
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1]
                    body = []
                body.append(line.strip())
                if line.rstrip().endswith(";"):
                    nets[name] = " ".join(body)
    if units is None or die is None or not nets:
        fail("no units, die or nets in " + path)
    return units, die, macros, nets


def segments(body):
    if "ROUTED" not in body:
        return []
    found = []
    for piece in body.split("ROUTED", 1)[1].split(" NEW "):
        piece = re.sub(r"(RECT|VIRTUAL)\s*\([^)]*\)", "", piece)
        last = None
        for match in point.finditer(piece):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            if last is not None and (x, y) != last:
                found.append((last, (x, y)))
            last = (x, y)
    return found


units, die, macros, start_nets = read_def(start_def)
_, _, _, eco_nets = read_def(eco_def)
changed = sorted(name for name, body in eco_nets.items() if start_nets.get(name) != body)
if not changed:
    fail("no net differs between the two DEFs")
print("eco1 picture: %d nets differ" % len(changed))

# Macro outlines by master, in microns
sizes = {"fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0)}

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco1")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
wire_layer = layout.layer(3, 0)
die_box = pya.Box(*die)
top.shapes(die_layer).insert(die_box)
for master, x, y in macros:
    width, height = sizes.get(master, (0, 0))
    top.shapes(macro_layer).insert(pya.Box(x, y, x + int(width * units), y + int(height * units)))
length = 0
for name in changed:
    for a, b in segments(eco_nets[name]):
        top.shapes(wire_layer).insert(pya.Path([pya.Point(*a), pya.Point(*b)], 600))
        length += abs(b[0] - a[0]) + abs(b[1] - a[1])
print("eco1 picture: %.0f um of wire" % (length / units))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for layer, fill, frame in ((die_layer, "#ffffff", "#404040"), (macro_layer, "#e6e6e6", "#909090"), (wire_layer, "#d01c1c", "#d01c1c")):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0 if fill != "#ffffff" else 1
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height_pixels = int(round(width_pixels * die_box.height() / die_box.width()))
area = pya.DBox(die_box.left * layout.dbu, die_box.bottom * layout.dbu, die_box.right * layout.dbu, die_box.top * layout.dbu)
view.save_image_with_options(png, width_pixels, height_pixels, 0, 3, 0, area, False)
print("eco1 picture: wrote %s" % png)
