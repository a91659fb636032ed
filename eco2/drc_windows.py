#!/usr/bin/env python3
"""Design rule check windows that hold the changed wires"""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

# Via layers of ASAP7 (V1 to V9), whose shapes stay inside a window's margin
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0), (95, 0)]
WINDOWS_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")

parser = argparse.ArgumentParser()
parser.add_argument("--changes", required=True, help="boxes of the shapes added or removed, from the mask list")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the change, for the die")
parser.add_argument("--runs", nargs="+", required=True, help="sign-off run folders with a design rule check")
parser.add_argument("--margin", type=float, default=1.0, help="slack of a window's shapes past its edges, um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = []


def say(text):
    print(f"drc windows: {text}")
    lines.append(text)


# Die from the DEF
die = None
with open(args.def_file) as handle:
    units = None
    for line in handle:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and units:
            x1, y1, x2, y2 = (int(value) / units for value in match.groups())
            die = (x1, y1, x2, y2)
            break
if die is None:
    sys.exit(f"drc windows: no DIEAREA in {args.def_file}")

# Changed shapes
changes = []
with open(args.changes) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"drc windows: unread line in {args.changes}: {line.strip()}")
        changes.append((fields[0], *map(float, fields[2:])))
if not changes:
    sys.exit(f"drc windows: no changed shape in {args.changes}")


# Windows of each run, as via boxes and the window count from the run's note
def run_windows(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc")
    if not check or check.get("status") != "pass":
        sys.exit(f"drc windows: the design rule check of {folder} did not pass")
    counts = [WINDOWS_NOTE.search(note) for note in check.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        sys.exit(f"drc windows: no window count in the notes of {folder}")
    boxes = {}
    for path in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        region = db.Region()
        for layer, datatype in VIA_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region.insert(layout.top_cell().begin_shapes_rec(index))
        if region.is_empty():
            sys.exit(f"drc windows: no via in {path}, so its window is unknown")
        boxes[os.path.basename(path)] = region.bbox().to_dtype(layout.dbu)
    if len(boxes) != int(counts[0].group(1)):
        sys.exit(f"drc windows: {folder} has {len(boxes)} window files, its note says {counts[0].group(1)}")
    return int(counts[0].group(2)), boxes


# Place each window file on a grid of the die that fits all of them
def grid_of(total, boxes):
    width = die[2] - die[0]
    height = die[3] - die[1]
    for columns in range(1, total + 1):
        if total % columns:
            continue
        rows = total // columns
        pitch_x = width / columns
        pitch_y = height / rows
        cells = {}
        for name, box in boxes.items():
            column = int(((box.left + box.right) / 2 - die[0]) // pitch_x)
            row = int(((box.bottom + box.top) / 2 - die[1]) // pitch_y)
            left = die[0] + column * pitch_x
            bottom = die[1] + row * pitch_y
            if (box.left < left - args.margin or box.right > left + pitch_x + args.margin
                    or box.bottom < bottom - args.margin or box.top > bottom + pitch_y + args.margin):
                break
            cells[name] = (column, row)
        else:
            return columns, rows, pitch_x, pitch_y, cells
    sys.exit(f"drc windows: no grid of {total} windows fits the window files")


checked = {}
grid = None
for folder in args.runs:
    total, boxes = run_windows(folder)
    columns, rows, pitch_x, pitch_y, cells = grid_of(total, boxes)
    if grid and grid != (columns, rows):
        sys.exit(f"drc windows: {folder} has a grid of {columns} x {rows}, the others {grid[0]} x {grid[1]}")
    grid = (columns, rows)
    for cell in cells.values():
        checked.setdefault(cell, []).append(os.path.basename(os.path.normpath(folder)))
    say(f"{folder}: {len(cells)} of {total} windows, a grid of {columns} x {rows} of {pitch_x:.3f} x {pitch_y:.3f} um")

# Windows that changed shapes touch
columns, rows = grid
pitch_x = (die[2] - die[0]) / columns
pitch_y = (die[3] - die[1]) / rows
touched = {}
for layer, x1, y1, x2, y2 in changes:
    for column in range(int((x1 - die[0]) // pitch_x), int((x2 - die[0]) // pitch_x) + 1):
        for row in range(int((y1 - die[1]) // pitch_y), int((y2 - die[1]) // pitch_y) + 1):
            touched.setdefault((column, row), set()).add(layer)

say(f"{len(changes)} changed shapes lie in {len(touched)} windows")
say(f"{'window':>8} {'x um':>16} {'y um':>16}  {'layers':28} checked in")
left = 0
for column, row in sorted(touched, key=lambda cell: (cell[1], cell[0])):
    runs = checked.get((column, row), [])
    left += not runs
    x = die[0] + column * pitch_x
    y = die[1] + row * pitch_y
    say(f"{column:>3},{row:<4} {x:7.2f}-{x + pitch_x:<7.2f} {y:7.2f}-{y + pitch_y:<7.2f}  "
        f"{' '.join(sorted(touched[(column, row)])):28} {', '.join(runs) if runs else 'not yet'}")
say(f"{len(touched) - left} of {len(touched)} windows with changed shapes checked, {left} left")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
