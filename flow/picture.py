# Floorplan and bus pictures of a routed DEF, written by make picture
#
# klayout -zz -r flow/picture.py -rd def_file=DEF -rd platform=PLATFORM_DIR
#   -rd layout_png=PNG -rd buses_png=PNG

import fnmatch
import os
import re
import sys

import pya

platform = os.path.abspath(platform)
def_path = os.path.abspath(def_file)
width_pixels = 400

# Bus members, by the names that the bus slack report times
# Each bus is followed from its ports and from the registers that launch onto
# it. The lanes' intake registers only receive the window trunk, so they are
# drawn but not followed into the lane.
buses = [
    {"title": "feedthrough", "colour": "#e0561b",
     "ports": ["ft_in_*", "ft_out_*"],
     "launch": ["u_feedthrough.north_*", "u_feedthrough.out_*"],
     "receive": []},
    {"title": "window trunk and credits", "colour": "#1f5fd0",
     "ports": ["win_*"],
     "launch": ["u_window_trunk.lane_*", "lanes*.u_lane.*credit*", "u_window_trunk.win_credit*"],
     "receive": ["lanes*.u_lane.u_intake.intake_*"]},
    {"title": "call gather", "colour": "#1a9a3c",
     "ports": ["call_*"],
     "launch": ["lanes*.u_station.*", "u_call_merge.*"],
     "receive": []},
]

roles = {
    "u_wbuf0": "window buffer",
    "u_wbuf1": "window buffer",
    "u_metric": "metric store",
    "u_pair": "pairwise table",
    "u_unary": "unary table",
}
role_colours = {
    "window buffer": "#8fb4e3",
    "metric store": "#e8a87c",
    "pairwise table": "#b9a3d9",
    "unary table": "#9ccf9a",
}


# KLayout drops the message of sys.exit with a string and returns 0, so the
# message is printed here and the exit status given as a number.
def fail(message):
    sys.stderr.write("picture: " + message + "\n")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Cell sizes and pin directions
masters = {}
lef_files = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour)
             for flavour in ("L", "SL")]
lef_files += [os.path.join(platform, "lef", name + ".lef")
              for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")]
for path in lef_files:
    if not os.path.isfile(path):
        fail("missing LEF " + path)
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "inputs": set(), "outputs": set()}
                masters[words[1]] = master
                pin = None
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                if words[1] == "INPUT":
                    master["inputs"].add(pin)
                elif words[1] == "OUTPUT":
                    master["outputs"].add(pin)

# Components, ports and connections
# The routing of the bus nets is read later from the byte offsets noted
# here, so that the wires of all 130,000 nets are never held at once.
die = None
units = 1000.0
components = {}
ports = {}
net_pins = {}
net_offsets = {}
section = None
statement = []

with open(def_path, "rb") as stream:
    offset = 0
    for raw in stream:
        start = offset
        offset += len(raw)
        words = raw.decode().split()
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS"):
            section = None
            continue
        if section is None:
            if head == "UNITS":
                units = float(words[3])
            elif head == "DIEAREA":
                die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif head in ("COMPONENTS", "PINS", "NETS"):
                section = head
            continue

        if section == "COMPONENTS" and head == "-":
            at = words.index("(")
            components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
        elif section == "PINS":
            if head == "-":
                statement = [words[1], words[words.index("NET") + 1]]
            elif "PLACED" in words or "FIXED" in words:
                ports[statement[0]] = statement[1]
        elif section == "NETS":
            if head == "-":
                statement = [words[1]]
                net_offsets[words[1]] = start
                net_pins[words[1]] = []
                words = words[2:]
            if statement and words and words[0] == "(":
                tokens = words
                while "(" in tokens:
                    at = tokens.index("(")
                    net_pins[statement[0]].append((tokens[at + 1], tokens[at + 2]))
                    tokens = tokens[at + 4:]
                if "+" in words or ";" in words:
                    statement = []
            elif words and words[0] in ("+", ";"):
                statement = []

if die is None or not components or not net_pins:
    fail("no die area, components or nets in " + def_path)
print("picture: %d components, %d ports, %d nets" % (len(components), len(ports), len(net_pins)))

missing = sorted({master for master, _, _, _ in components.values() if master not in masters})
if missing:
    fail("masters without a LEF size: " + " ".join(missing))


def cell_box(name):
    master, x, y, orient = components[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))


# Net graph
pin_nets = {}
net_loads = {}
for net, pins in net_pins.items():
    for component, pin in pins:
        if component == "PIN":
            continue
        pin_nets[(component, pin)] = net
        if pin in masters[components[component][0]]["inputs"]:
            net_loads.setdefault(net, []).append((component, pin))


def repeater(component):
    return components[component][0].startswith(("BUF", "INV", "HB"))


def repeater_output(component):
    for pin in masters[components[component][0]]["outputs"]:
        if (component, pin) in pin_nets:
            return pin_nets[(component, pin)]
    return None


# A repeater chain that ends only at scan inputs or lockup latches is a hold
# chain of the scan path to a neighbouring flop, not part of the bus, and is
# left out.
functional_memo = {}


def functional(net):
    if net in functional_memo:
        return functional_memo[net]
    result = any(component == "PIN" for component, _ in net_pins.get(net, []))
    for component, pin in net_loads.get(net, []):
        if result:
            break
        if repeater(component):
            following = repeater_output(component)
            result = following is not None and functional(following)
        elif pin not in ("SI", "SE") and not components[component][0].startswith("DLL"):
            result = True
    functional_memo[net] = result
    return result


plain_components = {plain(name): name for name in components}
plain_ports = {plain(name): name for name in ports}


def registers_like(bus, pattern):
    matched = [name for plain_name, name in plain_components.items()
               if fnmatch.fnmatchcase(plain_name, pattern) and "DF" in components[name][0]]
    if not matched:
        fail("bus %s: no register matches %s" % (bus["title"], pattern))
    return matched


def ports_like(bus, pattern):
    matched = [name for plain_name, name in plain_ports.items() if fnmatch.fnmatchcase(plain_name, pattern)]
    if not matched:
        fail("bus %s: no port matches %s" % (bus["title"], pattern))
    return matched


# Nets of each bus
for bus in buses:
    bus_ports = [name for pattern in bus["ports"] for name in ports_like(bus, pattern)]
    launch = [name for pattern in bus["launch"] for name in registers_like(bus, pattern)]
    receive = [name for pattern in bus["receive"] for name in registers_like(bus, pattern)]

    queue = [ports[name] for name in bus_ports]
    for register in launch:
        queue += [pin_nets[(register, pin)] for pin in masters[components[register][0]]["outputs"]
                  if (register, pin) in pin_nets]
    nets = set()
    repeaters = set()
    while queue:
        net = queue.pop()
        if net in nets or net not in net_pins:
            continue
        nets.add(net)
        for component, pin in net_loads.get(net, []):
            if repeater(component):
                following = repeater_output(component)
                if following and following not in nets and functional(following):
                    repeaters.add(component)
                    queue.append(following)

    unreached = [plain(name) for name in bus_ports if ports[name] not in nets]
    if unreached:
        fail("bus %s: ports not reached: %s" % (bus["title"], " ".join(unreached[:5])))
    bus["nets"] = nets
    bus["cells"] = set(launch) | set(receive) | repeaters
    print("picture: bus %s, %d ports, %d registers, %d repeaters, %d nets" %
          (bus["title"], len(bus_ports), len(launch) + len(receive), len(repeaters), len(nets)))

# Wires of each bus
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_wires(stream, net):
    stream.seek(net_offsets[net])
    lines = []
    for raw in stream:
        lines.append(raw.decode())
        if lines[-1].rstrip().endswith(";"):
            break
    body = " ".join(lines)
    if "ROUTED" not in body:
        return []
    segments = []
    for piece in body.split("ROUTED", 1)[1].split(" NEW "):
        piece = re.sub(r"(RECT|VIRTUAL)\s*\([^)]*\)", "", piece)
        last = None
        for match in point.finditer(piece):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            if last is not None and (x, y) != last:
                segments.append((last, (x, y)))
            last = (x, y)
    return segments


with open(def_path, "rb") as stream:
    for bus in buses:
        bus["wires"] = [segment for net in sorted(bus["nets"]) for segment in read_wires(stream, net)]
        if not bus["wires"]:
            fail("bus %s has no routed wire" % bus["title"])
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in bus["wires"]) / units
        print("picture: bus %s, %d wire segments, %.0f um" % (bus["title"], len(bus["wires"]), length))

# Shapes
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layer_numbers = {}


def shapes(name):
    if name not in layer_numbers:
        layer_numbers[name] = layout.layer(len(layer_numbers) + 1, 0, name)
    return top.shapes(layer_numbers[name])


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

for name, (master, x, y, orient) in components.items():
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master.startswith("fakeram"):
        continue
    shapes("logic").insert(cell_box(name))

macros = sorted(name for name in components if components[name][0].startswith("fakeram"))
if len(macros) != 30:
    fail("30 macros expected, %d found" % len(macros))
for name in macros:
    parts = plain(name).split(".")
    lane = re.match(r"lanes\[(\d+)\]$", parts[0])
    if not lane or len(parts) < 2 or parts[-2] not in roles:
        fail("macro of unknown role " + plain(name))
    lane = int(lane.group(1))
    unit = parts[-2]
    role = roles[unit]
    box = cell_box(name)
    shapes("macro " + role).insert(box)
    corners = [(box.left, box.bottom), (box.left, box.top), (box.right, box.top),
               (box.right, box.bottom), (box.left, box.bottom)]
    shapes("macro edge").insert(pya.Path([pya.Point(x, y) for x, y in corners], 500))

    # Two lines of text across a wide macro, one on the narrow unary table
    if unit.startswith("u_wbuf"):
        lines = [role, "lane %d, half %s" % (lane, unit[-1])]
    else:
        lines = [role, "lane %d" % lane]
    if box.width() < 10000:
        lines = [", ".join(lines)]
    for index, text in enumerate(lines):
        offset = (index - (len(lines) - 1) / 2.0) * 4000
        label("macro label", text, box.center().x + offset, box.center().y, 2900, vertical=True)
    if unit == "u_pair":
        label("lane label", "lane %d" % lane, box.center().x, box.center().y, 3600, vertical=True)

# Spare modules, each drawn as a square mark over its cells
spare_modules = {}
for name in components:
    found = re.match(r"(spare_.+)_[a-z0-9]+_\d+$", plain(name))
    if found:
        box = cell_box(name)
        module = found.group(1)
        spare_modules[module] = box if module not in spare_modules else spare_modules[module] + box
for module, box in spare_modules.items():
    centre = box.center()
    shapes("spare").insert(pya.Box(centre.x - 2500, centre.y - 2500, centre.x + 2500, centre.y + 2500))
print("picture: %d spare modules" % len(spare_modules))


def render(path, names, styles, box):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout.dup(), False)
    view.clear_layers()
    for name in names:
        fill, frame = styles[name]
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layer_numbers[name]).layer, index + 1)
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0 if fill != "#ffffff" else 1
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height_pixels = int(round(width_pixels * box.height() / box.width()))
    area = pya.DBox(box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
    view.save_image_with_options(path, width_pixels, height_pixels, 0, 3, 0, area, False)
    print("picture: wrote %s, %d x %d" % (path, width_pixels, height_pixels))


# Floorplan picture, without the power grid
styles = {
    "die": ("#ffffff", "#404040"),
    "logic": ("#c8c8c8", "#c8c8c8"),
    "macro edge": ("#303030", "#303030"),
    "macro label": ("#101010", "#101010"),
    "spare": ("#d01c1c", "#d01c1c"),
}
for role, colour in role_colours.items():
    styles["macro " + role] = (colour, colour)
render(os.path.abspath(layout_png),
       ["die", "logic"] + ["macro " + role for role in role_colours] + ["macro edge", "macro label", "spare"],
       styles, die_box)

# Bus picture, wires and cells over a faint floorplan, legend above the die
legend_height = 20000
canvas = pya.Box(die_box.left, die_box.bottom, die_box.right, die_box.top + legend_height)
bus_layers = []
for number, bus in enumerate(buses):
    name = "bus %d" % number
    for a, b in bus["wires"]:
        shapes(name).insert(pya.Path([pya.Point(*a), pya.Point(*b)], 400))
    for cell in bus["cells"]:
        shapes(name).insert(cell_box(cell).enlarged(300, 300))
    label(name, bus["title"], die_box.center().x, die_box.top + legend_height * (0.78 - 0.28 * number), 4400)
    styles[name] = (bus["colour"], bus["colour"])
    bus_layers.append(name)
styles["logic"] = ("#e6e6e6", "#e6e6e6")
styles["macro edge"] = ("#909090", "#909090")
styles["lane label"] = ("#505050", "#505050")
for role in role_colours:
    styles["macro " + role] = ("#f4f4f4", "#f4f4f4")
render(os.path.abspath(buses_png),
       ["die", "logic"] + ["macro " + role for role in role_colours] + ["macro edge"] + bus_layers + ["lane label"],
       styles, canvas)
