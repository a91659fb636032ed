#!/usr/bin/env python3
# Placement picture of an ECO's new cells

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import layout_draw  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the ECO")
parser.add_argument("--eco-report", required=True, help="the ECO stage's report")
parser.add_argument("--cones-report", required=True, help="the cone script's report")
parser.add_argument("--out", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# Sort the added cells into cone logic, new registers and gates, and repair
added = {}
for line in open(args.eco_report):
    if line.startswith("added "):
        added[line.split()[1]] = "repair"
for line in open(args.cones_report):
    if line.startswith("new ") and " clock " in line:
        added[line.split()[2]] = "register"
for name in added:
    if name.startswith("eco1_g"):
        added[name] = "cone"

macros = layout_draw.lef_macros(layout_draw.lef_paths())
plan = layout_draw.read_floorplan(args.def_path, macros)
print(f"eco picture: {len(plan['components'])} components, {len(added)} added cells")

# Draw the 1.0 cells faint and the added ones by kind
canvas = layout_draw.Canvas()
old = canvas.layer("1.0 cells", fill="#dcdcdc")
macro_fill = canvas.layer("macros", fill="#f3d3a8", frame="#8a4b08", width=1)
cone = canvas.layer("cone logic", fill="#c0392b", frame="#c0392b")
register = canvas.layer("registers", fill="#1f4e9c", frame="#1f4e9c")
repair = canvas.layer("repair", fill="#2e8b57", frame="#2e8b57")
die = canvas.layer("die", frame="#303030", width=1)
labels = canvas.layer("labels", fill="#202020", frame="#ffffff")
layers = {"cone": cone, "register": register, "repair": repair}
x0, y0, x1, y1 = plan["die"]
canvas.box(die, x0, y0, x1, y1)
counts = {"cone": 0, "register": 0, "repair": 0}
for name, cell, kind, box in plan["components"]:
    if kind.startswith("BLOCK"):
        canvas.box(macro_fill, *box)
    elif name in added:
        counts[added[name]] += 1
    elif not cell.startswith(("DECAP", "FILLER", "TAPCELL")):
        canvas.box(old, *box)

# Grow the new cells so that one cell shows at this scale
grow = 0.6
for name, cell, kind, box in plan["components"]:
    if name in added:
        canvas.box(layers[added[name]], box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)
print(f"eco picture: {counts['cone']} cone cells, {counts['register']} registers and gates, "
      f"{counts['repair']} repair cells")

margin = 0.02 * (x1 - x0)
window = (x0 - margin, y0 - margin - 9.0, x1 + margin, y1 + margin)
caption_y = y0 - margin - 4.5
if args.title:
    canvas.text(labels, args.title, x0, caption_y, 4.0, halign=0)
key = ((cone, "cone logic"), (register, "new flops, gates"), (repair, "repair, clock"), (old, "1.0 cells"))
key_size = 3.2
key_x = x1 - sum(6.0 + 0.95 * key_size * len(name) + 5.0 for layer, name in key) + 5.0
for layer, name in key:
    canvas.box(layer, key_x, caption_y - 2.0, key_x + 4.0, caption_y + 2.0)
    canvas.text(labels, name, key_x + 6.0, caption_y, key_size, halign=0)
    key_x += 6.0 + 0.95 * key_size * len(name) + 5.0
width, height, colors = canvas.render(args.out, window, args.width)
print(f"eco picture: wrote {args.out}, {width} x {height}, {colors} colours")
