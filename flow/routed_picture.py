# Routed layout picture

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_draw  # noqa: E402

# Short names for the macros, by instance
MACRO_LABELS = [
    (r"u_window\.g_bank\[(\d)\]", "window bank {0}"),
    (r"u_scanner\.g_automaton\[(\d)\]", "automaton {0}"),
    (r"u_mark_bitmap\.u_bitmap_(\w+)\.", "bitmap {0}"),
    (r"u_inflate\.u_symbol_table", "Huffman"),
    (r"u_match_reporter\.u_pattern_table", "pattern ID"),
]


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        found = re.match(pattern, name)
        if found:
            return label.format(*found.groups())
    return name.split(".")[0]


parser = argparse.ArgumentParser(description="Draw a routed DEF for the documents.")
parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
parser.add_argument("--title", default="", help="caption drawn under the die")
parser.add_argument("--spares", action="store_true", help="mark the spare cell groups")
args = parser.parse_args()
started = time.time()

# Read the floorplan and the signal wires
paths = layout_draw.lef_paths()
macros = layout_draw.lef_macros(paths)
plan = layout_draw.read_floorplan(args.def_path, macros)
print(f"routed_picture: {len(plan['components'])} components read from {args.def_path}")
wires = layout_draw.read_routing(args.def_path, paths)
print(f"routed_picture: wires on {', '.join(sorted(wires))} ({time.time() - started:.0f} s)")

# Set the styles, bottom layer first
canvas = layout_draw.Canvas()
fill_cells = canvas.layer("fill cells", fill="#e3efd9")
routing = canvas.layer("routing", frame="#c3cad4")
logic = canvas.layer("logic cells", fill="#5b9a3c")
keepout = canvas.layer("keep-out", fill="#c0392b", frame="#c0392b", width=2, dither=5)
macro_fill = canvas.layer("macros", fill="#f0a04b", frame="#8a4b08", width=2)
spare_marks = canvas.layer("spare groups", fill="#1f4fbf", frame="#1f4fbf", width=2)
die = canvas.layer("die", frame="#303030", width=1)

# Give each label layer the colour beneath it as frame, because the view marks
# every text origin with one pixel of the frame colour
macro_labels = canvas.layer("macro labels", fill="#202020", frame="#f0a04b")
labels = canvas.layer("labels", fill="#202020", frame="#ffffff")

# Draw the die, cells and macros
x0, y0, x1, y1 = plan["die"]
canvas.box(die, x0, y0, x1, y1)
counts = {"macro": 0, "logic": 0, "fill": 0, "spare": 0}
groups = {}
for name, cell, kind, box in plan["components"]:
    group = re.match(r"spare_g(\d+)_", name)
    if args.spares and group:
        groups.setdefault(group.group(1), []).append(box)
        counts["spare"] += 1
    elif kind.startswith("BLOCK"):
        canvas.box(macro_fill, *box)
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        upright = box[3] - box[1] > box[2] - box[0]
        canvas.text(macro_labels, macro_label(name), centre_x, centre_y, 4.0, upright=upright)
        counts["macro"] += 1
    elif kind in ("CORE SPACER", "CORE WELLTAP") or cell.startswith(("DECAP", "FILLER", "TAPCELL")):
        canvas.box(fill_cells, *box)
        counts["fill"] += 1
    else:
        canvas.box(logic, *box)
        counts["logic"] += 1
print(f"routed_picture: {counts['macro']} macros, {counts['logic']} logic cells, "
      f"{counts['fill']} fill and tap cells, {counts['spare']} spare cells in {len(groups)} groups")

# Mark each spare group with a square of 5 um, since its cells are too small to see
for boxes in groups.values():
    centre_x = sum(box[0] + box[2] for box in boxes) / (2 * len(boxes))
    centre_y = sum(box[1] + box[3] for box in boxes) / (2 * len(boxes))
    canvas.box(spare_marks, centre_x - 2.5, centre_y - 2.5, centre_x + 2.5, centre_y + 2.5)

# Draw the signal wires, the keep-out and its label
for layer_name in sorted(wires):
    if layer_name != "M1":
        canvas.region(routing, wires[layer_name])
for box in plan["placement_blockages"]:
    canvas.box(keepout, *box)
    canvas.text(labels, "keep-out", (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 4.0)

# Leave room under the die for the caption and a key
margin = 0.02 * (x1 - x0)
window = (x0 - margin, y0 - margin - 9.0, x1 + margin, y1 + margin)
caption_y = y0 - margin - 4.5
if args.title:
    canvas.text(labels, args.title, x0, caption_y, 4.0, halign=0)
key = ((macro_fill, "macros"), (logic, "logic"), (fill_cells, "fill, taps"),
       (routing, "wires"), (keepout, "keep-out"))
if groups:
    key = key[:2] + ((spare_marks, "spare groups"),) + key[2:]
key_size = 3.2
key_x = x1 - sum(6.0 + 0.95 * key_size * len(name) + 5.0 for layer, name in key) + 5.0
for layer, name in key:
    if layer == routing:
        for offset in (-1.5, 0.0, 1.5):
            canvas.box(layer, key_x, caption_y + offset - 0.1, key_x + 4.0, caption_y + offset + 0.1)
    else:
        canvas.box(layer, key_x, caption_y - 2.0, key_x + 4.0, caption_y + 2.0)
    canvas.text(labels, name, key_x + 6.0, caption_y, key_size, halign=0)
    key_x += 6.0 + 0.95 * key_size * len(name) + 5.0
width, height, colors = canvas.render(args.out, window, args.width)
print(f"routed_picture: wrote {args.out}, {width} x {height}, {colors} colours, "
      f"{os.path.getsize(args.out)} bytes ({time.time() - started:.0f} s)")
