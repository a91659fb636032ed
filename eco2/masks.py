#!/usr/bin/env python3
"""Mask layers of a metal-only change"""

import argparse
import collections
import glob
import os
import re
import sys
import tempfile
import time
import traceback
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"masks: FAIL, the klayout module is missing ({error})")

ROUTING_TYPES = {"ROUTING": "metal", "CUT": "via"}
SIDES = ("before", "after")


class CheckFailure(Exception):
    pass


def say(text):
    print(f"masks: {text}", flush=True)


def layer_text(layer):
    return f"{layer[0]}/{layer[1]}"


def point_text(layout, point):
    return f"({point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f})"


# Layer names and kinds

def resolve(path, folders):
    if os.path.isabs(path):
        return path
    for folder in folders:
        candidate = os.path.normpath(os.path.join(folder, path))
        if os.path.isfile(candidate):
            return candidate
    raise CheckFailure(f"the file {path} named by the technology file is not found")


def lef_layer_types(paths):
    types = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                start = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
                if start:
                    current = start.group(1)
                    continue
                if current is None:
                    continue
                kind = re.match(r"\s*TYPE\s+(\w+)", line)
                if kind and current not in types:
                    types[current] = kind.group(1)
                elif re.match(rf"\s*END\s+{re.escape(current)}\s*$", line):
                    current = None
    return types


def layer_kind(base, purpose, types):
    routing = ROUTING_TYPES.get(types.get(base))
    if routing is None:
        return "other"
    if purpose in ("", "drawing"):
        return routing
    if purpose in ("pin", "label"):
        return f"{routing} {purpose}"
    return "other"


def reader_layers(technology_path, lef_files):
    # The stream merge writes the DEF's placement blockages on a layer that the
    # map gives no number, and the LEF/DEF reader picks one from the layers it
    # has seen. Read a one-blockage DEF through the same settings to learn it.
    technology = db.Technology()
    technology.load(technology_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    if not config.produce_placement_blockages:
        return {}
    config.lef_files = lef_files
    units = round(1.0 / config.dbu)
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "blockage.def")
        with open(path, "w") as handle:
            handle.write(
                "VERSION 5.8 ;\nDESIGN blockage ;\n"
                f"UNITS DISTANCE MICRONS {units} ;\n"
                f"DIEAREA ( 0 0 ) ( {10 * units} {10 * units} ) ;\n"
                f"BLOCKAGES 1 ;\n  - PLACEMENT RECT ( {units} {units} ) ( {2 * units} {2 * units} ) ;\n"
                "END BLOCKAGES\nEND DESIGN\n")
        layout = db.Layout()
        layout.read(path, options)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == config.placement_blockage_layer and info.layer >= 0:
            found[(info.layer, max(info.datatype, 0))] = info.name
    return found


def load_layer_map(platform):
    properties = glob.glob(os.path.join(platform, "KLayout", "*.lyp"))
    technologies = glob.glob(os.path.join(platform, "KLayout", "*.lyt"))
    if len(properties) != 1 or len(technologies) != 1:
        raise CheckFailure(f"expected one .lyp and one .lyt in {platform}/KLayout, "
                           f"found {len(properties)} and {len(technologies)}")
    flow_root = os.path.dirname(os.path.dirname(os.path.abspath(platform)))

    # Technology file: LEF/DEF map, suffixes and the tech LEF
    lefdef = ElementTree.parse(technologies[0]).getroot().find("reader-options/lefdef")
    if lefdef is None:
        raise CheckFailure(f"{technologies[0]} has no LEF/DEF reader settings")
    map_text = lefdef.findtext("layer-map") or ""
    stream_names = {(int(layer), int(datatype)): name.strip()
                    for name, layer, datatype in re.findall(r"'([^':]+):\s*(\d+)/(\d+)'", map_text)}
    pin_suffix = lefdef.findtext("pins-suffix") or ".PIN"
    label_suffix = lefdef.findtext("labels-suffix") or ".LABEL"
    lef_files = [resolve(entry.text.strip(), [flow_root, os.path.dirname(technologies[0])])
                 for entry in lefdef.findall("lef-files") if entry.text]
    types = lef_layer_types(lef_files)
    if not stream_names or "ROUTING" not in types.values():
        raise CheckFailure(f"no LEF/DEF layer map or routing layer found through {technologies[0]}")

    # Layer properties: display names, as "19 / 0 M1 drawing"
    display_names = {}
    for entry in ElementTree.parse(properties[0]).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        if source and name:
            display_names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.split())

    # Name and kind of each layer/datatype
    layers = {}
    for layer, name in stream_names.items():
        base, purpose = name, ""
        if name.endswith(pin_suffix):
            base, purpose = name[:-len(pin_suffix)], "pin"
        elif name.endswith(label_suffix):
            base, purpose = name[:-len(label_suffix)], "label"
        layers[layer] = (name, layer_kind(base, purpose, types))
    for layer, name in display_names.items():
        base, _, purpose = name.partition(" ")
        layers[layer] = (name, layer_kind(base, purpose.lower(), types))
    for layer, name in reader_layers(technologies[0], lef_files).items():
        layers.setdefault(layer, (name, "other"))

    say(f"layer map: {len(display_names)} names from {os.path.basename(properties[0])}, "
        f"{len(stream_names)} from {os.path.basename(technologies[0])}, layer types from "
        f"{', '.join(os.path.basename(path) for path in lef_files)}")
    return layers


# Layouts

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckFailure(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckFailure(f"{path} can't be read ({error})")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise CheckFailure(f"{path} has the top cells {tops or 'none'}, expected exactly {top_name}")
    return layout


def layer_of(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def via_cells(layout, layers):
    routing = {"metal", "via"}
    found = set()
    for cell in layout.each_cell():
        if not cell.name.startswith("VIA_") or cell.child_cells() > 0:
            continue
        used = [layer_of(layout, index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if used and all(layers.get(layer, ("", "other"))[1] in routing for layer in used):
            found.add(cell.cell_index())
    return found


def count_hierarchy(layout, vias):
    top = layout.top_cell()
    placements = collections.Counter({top.cell_index(): 1})
    direct = collections.Counter()
    for index in layout.each_cell_top_down():
        multiple = placements[index]
        if multiple == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += multiple * instance.size()
            if index == top.cell_index():
                direct["vias" if instance.cell_index in vias else "cells"] += instance.size()
    shapes = collections.Counter()
    for layer_index in layout.layer_indexes():
        layer = layer_of(layout, layer_index)
        for index, multiple in placements.items():
            shapes[layer] += multiple * layout.cell(index).shapes(layer_index).size()
    referenced = {layout.cell(index).name for index in placements if index != top.cell_index()}
    return shapes, direct, referenced


# Hierarchical difference

class Differences:
    def __init__(self):
        self.cell = None
        self.layer = None
        self.dbu_differs = False
        self.cells_only = {side: [] for side in SIDES}
        self.instances = collections.defaultdict(lambda: {side: [] for side in SIDES})
        self.shapes = collections.defaultdict(lambda: {side: [] for side in SIDES})

    def attach(self, diff):
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_dbu_differs = self.dbu
        diff.on_cell_in_a_only = lambda cell: self.cells_only["before"].append(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.cells_only["after"].append(cell.name)
        diff.on_instance_in_a_only = lambda array, prop_id: self.instances[self.cell]["before"].append(array.dup())
        diff.on_instance_in_b_only = lambda array, prop_id: self.instances[self.cell]["after"].append(array.dup())
        for kind, convert in (("polygon", lambda shape: shape), ("box", db.Polygon),
                              ("path", lambda shape: shape.polygon()), ("text", text_key)):
            setattr(diff, f"on_{kind}_in_a_only", self.shape_handler("before", convert))
            setattr(diff, f"on_{kind}_in_b_only", self.shape_handler("after", convert))

    def begin_cell(self, cell_before, cell_after):
        self.cell = (cell_before or cell_after).name

    def begin_layer(self, info, index_before, index_after):
        self.layer = (info.layer, info.datatype)

    def dbu(self, dbu_before, dbu_after):
        self.dbu_differs = True

    def shape_handler(self, side, convert):
        def handler(shape, prop_id):
            # The shape only lives for the call, so keep a copy
            self.shapes[self.cell][side].append((self.layer, convert(shape.dup())))
        return handler


def text_key(text):
    return ("text", text.string, text.trans.to_s())


def compare_hierarchy(layouts):
    differences = Differences()
    diff = db.LayoutDiff()
    differences.attach(diff)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(layouts["before"].top_cell(), layouts["after"].top_cell(), flags)
    return differences


def expand(layout, array, sink):
    cell = layout.cell(array.cell_index)
    placements = list(array.each_cplx_trans())
    for layer_index in layout.layer_indexes():
        layer = layer_of(layout, layer_index)
        iterator = cell.begin_shapes_rec(layer_index)
        while not iterator.at_end():
            shape = iterator.shape()
            for placement in placements:
                trans = placement * iterator.trans()
                if shape.is_text():
                    sink(layer, text_key(shape.text.transformed(trans)))
                elif shape.is_box() or shape.is_polygon() or shape.is_path():
                    sink(layer, shape.polygon.transformed(trans))
            iterator.next()


def changed_cells(layout, names):
    # Cells with a difference and every cell above them
    found = set()
    pending = [layout.cell(name) for name in names if layout.has_cell(name)]
    while pending:
        cell = pending.pop()
        if cell.cell_index() in found:
            continue
        found.add(cell.cell_index())
        pending.extend(layout.cell(index) for index in cell.each_parent_cell())
    return {layout.cell(index).name for index in found}


def top_differences(layouts, differences, vias):
    top_name = layouts["before"].top_cell().name
    inner = [name for name in set(differences.shapes) | set(differences.instances) if name != top_name]
    changed = changed_cells(layouts["before"], inner) | changed_cells(layouts["after"], inner)
    changed.discard(top_name)

    flat = {side: collections.defaultdict(collections.Counter) for side in SIDES}
    moved = {side: [] for side in SIDES}
    via_moves = collections.Counter()
    for side in SIDES:
        layout = layouts[side]

        def sink(layer, key):
            flat[side][layer][key] += 1

        for layer, key in differences.shapes[top_name][side]:
            sink(layer, key)
        for array in differences.instances[top_name][side]:
            name = layout.cell(array.cell_index).name
            if array.cell_index in vias[side]:
                via_moves[side] += array.size()
            else:
                moved[side].append(array)
            if name not in changed:
                expand(layout, array, sink)

        # Every placement of a changed cell, with this side's own definition
        for name in sorted(changed):
            if not layout.has_cell(name):
                continue
            for parent in layout.cell(name).each_parent_inst():
                if parent.parent_cell_index() == layout.top_cell().cell_index():
                    expand(layout, parent.child_inst().cell_inst, sink)
    return flat, moved, via_moves, changed


# XOR area in tiles

class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def xor_area(layouts, layer, window, threads, tile_um):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layouts["before"].dbu
    processor.tile_size(tile_um, tile_um)
    for side, name in zip(SIDES, ("a", "b")):
        layout = layouts[side]
        index = layout.find_layer(*layer)
        if index is None:
            processor.input(name, db.Region())
        elif window is None:
            processor.input(name, layout.top_cell().begin_shapes_rec(index))
        else:
            processor.input(name, db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, False))
    area = AreaSum()
    processor.output("area", area)
    # Note that _tile is nil when the inputs fit into one tile
    if window is None:
        processor.queue("var x = a ^ b; _output(area, (_tile ? x & _tile : x).area)")
    else:
        processor.input("w", window)
        processor.queue("var x = (a ^ b) & w; _output(area, (_tile ? x & _tile : x).area)")
    processor.execute(f"XOR {layer_text(layer)}")
    return area.total * processor.dbu * processor.dbu


# Report

def table(header, rows, align):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for text, width, side in zip(row, widths, align):
            cells.append(str(text).rjust(width) if side == "r" else str(text).ljust(width))
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def layer_list(rows, kinds):
    chosen = [f"{row['name']} ({layer_text(row['layer'])})" for row in rows if row["changed"] and row["kind"] in kinds]
    return ", ".join(chosen) if chosen else "none"


def write_report(path, paths, rows, cells, verdict, reasons, timing):
    lines = ["Mask layers of a metal-only change", "==================================", ""]
    lines += [f"Before: ``{paths['before']}``", "", f"After: ``{paths['after']}``", ""]
    if rows:
        lines += ["Layers", "------", ""]
        lines += table(
            ["Layer", "Name", "Kind", "Before", "After", "Added", "Removed", "XOR um2", "Changed"],
            [[layer_text(row["layer"]), row["name"], row["kind"], row["before"], row["after"], row["added"],
              row["removed"], f"{row['xor']:.4f}" if row["xor"] else "0", "yes" if row["changed"] else ""]
             for row in rows],
            "lllrrrrrl")
        lines += ["",
                  f"Routing layers changed, the mask list: {layer_list(rows, ('metal', 'via'))}.", "",
                  f"Pin and label layers changed: {layer_list(rows, ('metal pin', 'metal label', 'via pin', 'via label'))}.",
                  "",
                  f"Other layers changed: {layer_list(rows, ('other',))}.", ""]
    if cells:
        lines += ["Cells", "-----", ""]
        lines += table(["Item", "Before", "After", "Only before", "Only after"], cells, "lrrrr")
        lines += [""]
    lines += ["Verdict", "-------", "", f"{verdict}", ""]
    lines += [f"- {reason}" for reason in reasons]
    if reasons:
        lines += [""]
    lines += [f"Run time: {timing}.", ""]
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
    return lines


def describe(layout, array):
    trans = array.trans
    return f"{layout.cell(array.cell_index).name} at {point_text(layout, trans.disp)} {trans.to_s().split()[0]}"


# Comparison

def run(args, paths):
    timing = {}
    reasons = []

    # Layer map
    say(f"reading the layer map of {args.platform}")
    layers = load_layer_map(args.platform)

    # Layouts
    layouts = {}
    for side in SIDES:
        mark = time.time()
        say(f"reading {side}: {paths[side]}")
        layouts[side] = read_layout(paths[side], args.top)
        timing[f"read {side}"] = time.time() - mark
    if layouts["before"].dbu != layouts["after"].dbu:
        raise CheckFailure(f"database units differ ({layouts['before'].dbu} and {layouts['after'].dbu} um)")

    # Cell counts and flat shape counts
    mark = time.time()
    vias, shapes, direct, referenced = {}, {}, {}, {}
    for side in SIDES:
        say(f"counting the flat shapes of {side}")
        vias[side] = via_cells(layouts[side], layers)
        shapes[side], direct[side], referenced[side] = count_hierarchy(layouts[side], vias[side])

    # Hierarchical difference
    say("comparing the two hierarchies cell by cell")
    differences = compare_hierarchy(layouts)
    if differences.dbu_differs:
        raise CheckFailure("database units differ")
    flat, moved, via_moves, changed = top_differences(layouts, differences, vias)
    timing["hierarchy"] = time.time() - mark

    # Shapes added and removed on each layer
    all_layers = sorted(set(shapes["before"]) | set(shapes["after"]))
    rows = []
    for layer in all_layers:
        removed = flat["before"][layer] - flat["after"][layer]
        added = flat["after"][layer] - flat["before"][layer]
        name, kind = layers.get(layer, ("not in the layer map", "unmapped"))
        rows.append({"layer": layer, "name": name, "kind": kind,
                     "before": shapes["before"][layer], "after": shapes["after"][layer],
                     "added": sum(added.values()), "removed": sum(removed.values()), "xor": 0.0,
                     "window": [key.bbox() for key in list(added) + list(removed) if isinstance(key, db.Polygon)]})

    # Boxes of the changed shapes, for the windows of the design rule check
    if args.changes:
        dbu = layouts["after"].dbu
        with open(args.changes, "w") as handle:
            handle.write("# layer name x1 y1 x2 y2 (um) of every shape added or removed\n")
            for row in rows:
                for box in row["window"]:
                    handle.write(f"{layer_text(row['layer'])} {row['name'].replace(' ', '_')} {box.left * dbu:.3f} "
                                 f"{box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
        say(f"changed shapes written to {args.changes}")

    # XOR area, over the changed shapes or over the whole top cell
    mark = time.time()
    for row in rows:
        if args.full_xor:
            say(f"XOR of {layer_text(row['layer'])} {row['name']} over the whole top cell")
            row["xor"] = xor_area(layouts, row["layer"], None, args.threads, args.tile)
        elif row["window"]:
            window = db.Region()
            for box in row["window"]:
                window.insert(box)
            window.merge()
            say(f"XOR of {layer_text(row['layer'])} {row['name']} in {window.count()} windows")
            row["xor"] = xor_area(layouts, row["layer"], window, args.threads, args.tile)
        row["changed"] = bool(row["added"] or row["removed"] or row["xor"] or row["before"] != row["after"])
    timing["XOR"] = time.time() - mark

    # Layer checks
    for row in rows:
        label = f"{layer_text(row['layer'])} {row['name']}"
        if row["kind"] == "unmapped":
            reasons.append(f"layer {layer_text(row['layer'])} is not in the ASAP7 layer map")
        if row["changed"] and row["kind"] in ("other", "unmapped"):
            reasons.append(f"layer {label} changed ({row['added']} added, {row['removed']} removed)")
        if row["after"] - row["before"] != row["added"] - row["removed"]:
            reasons.append(f"layer {label}: the shape counts ({row['before']} to {row['after']}) "
                           f"disagree with {row['added']} added and {row['removed']} removed")
        if row["xor"] and not (row["added"] or row["removed"]):
            reasons.append(f"layer {label} has an XOR area of {row['xor']:.4f} um2 but no shape added or removed")
    if not rows or not any(shapes[side][layer] for side in SIDES for layer in all_layers):
        reasons.append("empty comparison: neither file holds a shape")
    elif not any(row["changed"] for row in rows):
        reasons.append("no layer changed, so there is no mask to list")

    # Cell checks
    for side in SIDES:
        for array in moved[side][:10]:
            reasons.append(f"cell instance {describe(layouts[side], array)} is in {side} only")
        if len(moved[side]) > 10:
            reasons.append(f"{len(moved[side]) - 10} more cell instances are in {side} only")
        for name in sorted(differences.cells_only[side]):
            if not layouts[side].has_cell(name) or layouts[side].cell(name).cell_index() not in vias[side]:
                reasons.append(f"cell {name} is defined in {side} only")
    changed_definitions = sorted(name for name in changed
                                 if not all(layouts[side].has_cell(name) for side in SIDES)
                                 or not all(layouts[side].cell(name).cell_index() in vias[side] for side in SIDES))
    for name in changed_definitions:
        if all(layouts[side].has_cell(name) for side in SIDES):
            reasons.append(f"cell {name} differs between the files")
    changed_vias = sorted(set(changed) - set(changed_definitions))

    cells = [
        [f"Cell instances in {args.top} (not vias)", direct["before"]["cells"], direct["after"]["cells"],
         len(moved["before"]), len(moved["after"])],
        [f"Via instances in {args.top}", direct["before"]["vias"], direct["after"]["vias"],
         via_moves["before"], via_moves["after"]],
        ["Cell definitions referenced", len(referenced["before"]), len(referenced["after"]),
         len(referenced["before"] - referenced["after"]), len(referenced["after"] - referenced["before"])],
        ["Cell definitions that differ (not vias)", len(changed_definitions), "", "", ""],
        ["Via definitions that differ", len(changed_vias), "", "", ""],
    ]
    return rows, cells, reasons, timing


def main():
    parser = argparse.ArgumentParser(description="List the mask layers that changed between two GDS files")
    parser.add_argument("before", help="GDS of the base")
    parser.add_argument("after", help="GDS after the metal-only change")
    parser.add_argument("--report", help="report file (reStructuredText)")
    parser.add_argument("--top", default="pme", help="top cell")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="ASAP7 platform folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0, help="XOR tile size, um")
    parser.add_argument("--full-xor", action="store_true", help="XOR every layer over the whole top cell")
    parser.add_argument("--changes", help="file for the box of every shape added or removed (layer, um)")
    args = parser.parse_args()

    started = time.time()
    paths = {"before": args.before, "after": args.after}
    rows, cells, timing = [], [], {}
    try:
        rows, cells, reasons, timing = run(args, paths)
    except CheckFailure as error:
        reasons = [str(error)]
    except Exception as error:
        traceback.print_exc()
        reasons = [f"the comparison stopped: {type(error).__name__}: {error}"]

    verdict = "FAIL" if reasons else "PASS"
    total = time.time() - started
    steps = ", ".join(f"{step} {seconds:.0f} s" for step, seconds in timing.items())
    timing_text = f"{total:.0f} s with {args.threads} threads" + (f" ({steps})" if steps else "")
    try:
        lines = write_report(args.report, paths, rows, cells, verdict, reasons, timing_text)
    except OSError as error:
        say(f"FAIL, the report can't be written ({error})")
        return 1
    print("\n".join(lines), flush=True)
    say(f"{verdict}" + (f", report {args.report}" if args.report else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
