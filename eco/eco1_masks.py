# Area that differs between two GDS files on each drawn layer, by XOR
# Run as: klayout -zz -r eco/eco1_masks.py -rd before=A.gds -rd after=B.gds -rd threads=N
# With -rd plant=1 a 1 um square of M1 is drawn into the second file's top
# cell before the comparison, which the report must then show.
import sys

import pya

LAYERS = [
    ("V0", 18), ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35),
    ("M4", 40), ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70),
    ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95),
]

layouts = []
for path in (before, after):  # noqa: F821 (set by -rd)
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
if globals().get("plant") == "1":
    second = layouts[1]
    square = pya.Box(0, 0, round(1 / second.dbu), round(1 / second.dbu))
    second.top_cell().shapes(second.layer(19, 0)).insert(square)
if layouts[0].dbu != layouts[1].dbu:
    sys.exit("masks: the two files have different database units")

store = pya.DeepShapeStore()
store.threads = int(threads)  # noqa: F821
changed = []
for name, number in LAYERS:
    regions = []
    for layout in layouts:
        index = layout.find_layer(number, 0)
        top = layout.top_cell()
        regions.append(pya.Region(top.begin_shapes_rec(index), store) if index is not None else pya.Region())
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu ** 2
    shapes = difference.count()
    print(f"masks: {name:3} ({number}/0) {shapes:7d} shapes, {area:10.4f} um2 differ")
    if shapes:
        changed.append(name)
print("masks: changed " + (" ".join(changed) if changed else "none"))
