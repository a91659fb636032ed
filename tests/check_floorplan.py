#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import functools
import os
import re
import sys
from collections import Counter, defaultdict

MACRO_ORIENT = {
    "window0": "FN", "window1": "FN", "window2": "N", "window3": "N",
    "automaton0": "FN", "automaton1": "N",
    "bitmap0": "FN", "bitmap1": "FN",
    "pattern0": "N", "huffman0": "N",
}
MACRO_UNITS = [
    ("window", "u_window", "fakeram7_256x256", 4),
    ("automaton", "u_scanner", "fakeram7_256x256", 2),
    ("bitmap", "u_mark_bitmap", "fakeram_256x64", 2),
    ("pattern", "u_match_reporter", "fakeram_256x64", 1),
    ("huffman", "u_inflate", "fakeram_256x64", 1),
]
SIGNAL_LAYERS = {f"M{i}" for i in range(1, 8)}
TOKEN = re.compile(r"[()]|[^\s()]+")
WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SYNC_STAGE = re.compile(r"^u_(core|cfg)_reset_sync[./]")
RESET_STAGE = re.compile(r"^(u_(core|cfg)_reset_sync[./]|(core|cfg)_rst_stage_n)")
failures = []


def report(name, ok, detail):
    print(f"check {name:<22} {'ok  ' if ok else 'FAIL'} {detail}", flush=True)
    if not ok:
        failures.append(name)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Return sizes, pin directions and classes of the cells, vias and default wire widths."""
    sizes, directions, classes = {}, defaultdict(dict), {}
    vias, widths = {}, {}
    for path in paths:
        macro = pin = via = layer = None
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro:
                classes[macro] = " ".join(words[1:])
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "VIA" and len(words) > 1 and not macro:
                via, layer = words[1], None
                vias[via] = []
            elif words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif words[0] == "RECT" and via and layer:
                vias[via].append((layer, tuple(float(w) for w in words[1:5])))
            elif words[0] == "WIDTH" and len(words) == 2 and layer and not via and not macro:
                widths.setdefault(layer, float(words[1]))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    macro = pin = None
                elif words[1] == via:
                    via = layer = None
                elif words[1] == pin:
                    pin = None
                elif words[1] == layer:
                    layer = None
    return sizes, directions, classes, vias, widths


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


@functools.lru_cache(maxsize=None)
def level(layer):
    """Place a metal or cut layer in the stack, cuts halfway between their metals."""
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match:
        return None
    return int(match.group(2)) + (0.5 if match.group(1) == "V" else 0.0)


def generated_via(words):
    """Return the shapes of a DEF via made from a via rule."""
    options, index = {}, 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                     "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key, 0)
            options[key] = words[index + 2:index + 2 + count]
            index += 2 + count
        else:
            index += 1
    bottom, cut, top = options["LAYERS"]
    cut_x, cut_y = map(int, options["CUTSIZE"])
    space_x, space_y = map(int, options["CUTSPACING"])
    rows, columns = map(int, options.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = map(int, options["ENCLOSURE"])
    origin_x, origin_y = map(int, options.get("ORIGIN", ["0", "0"]))
    offsets = list(map(int, options.get("OFFSET", ["0", "0", "0", "0"])))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, grow_x, grow_y, shift_x, shift_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (cut, 0, 0, 0, 0),
            (top, top_x, top_y, offsets[2], offsets[3])):
        x0, y0 = origin_x + shift_x, origin_y + shift_y
        shapes.append((layer, (x0 - half_x - grow_x, y0 - half_y - grow_y,
                               x0 + half_x + grow_x, y0 + half_y + grow_y)))
    return shapes


def box_of(values):
    return (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))


class Wiring:
    """Keep the counts and the faults of the routed shapes, without keeping the shapes."""

    def __init__(self, keepout, vias):
        self.keepout = keepout
        self.vias = {}
        for name, shapes in vias.items():
            metals = sorted((layer for layer, _ in shapes if layer.startswith("M") and level(layer) is not None),
                            key=level)
            self.vias[name] = (metals, [level(layer) for layer in metals], shapes)
        self.shapes = Counter()
        self.keepout_hits = defaultdict(list)
        self.off_layer = []
        self.pin_vias = 0
        self.routed = set()
        self.unknown_vias = Counter()

    def add(self, group, net, layer, box, kind):
        height = level(layer)
        if kind != "via":
            self.shapes[(group, kind)] += 1
        if group == "signal":
            self.routed.add(net)
            if kind != "via" and (height is None or not 2 <= height <= 7):
                self.off_layer.append((net, layer, kind))
        if height is not None and 1 <= height <= 7 and overlaps(box, self.keepout):
            self.keepout_hits[group].append((net, layer, kind))

    def add_via(self, group, net, name, x, y):
        if name not in self.vias:
            self.unknown_vias[name] += 1
            return None
        metals, heights, shapes = self.vias[name]
        self.shapes[(group, "via")] += 1
        if group == "signal":
            if max(heights) > 7:
                self.off_layer.append((net, name, "via"))
            elif min(heights) < 2:
                self.pin_vias += 1
        for layer, box in shapes:
            self.add(group, net, layer, (x + box[0], y + box[1], x + box[2], y + box[3]), "via")
        return metals


def walk_piece(tokens, group, net, width_of, wiring):
    """Draw one piece of routing: a layer, then points, patches and vias."""
    layer = tokens[0]
    index = 1
    width = None
    if group == "supply" and index < len(tokens) and tokens[index].lstrip("-").isdigit():
        width = int(tokens[index])
        index += 1
    taper = False
    point = None
    virtual = False
    last_via = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
            if point is not None and not virtual:
                wide = width if width is not None else width_of(layer, taper)
                half = wide / 2
                along = half if group == "signal" else 0
                along = along if extension is None else extension
                if point[1] == y:
                    box = (min(point[0], x) - along, y - half, max(point[0], x) + along, y + half)
                else:
                    box = (x - half, min(point[1], y) - along, x + half, max(point[1], y) + along)
                wiring.add(group, net, layer, box, "wire")
            point, virtual = (x, y), False
            index = close + 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = map(int, tokens[index + 2:index + 6])
            wiring.add(group, net, layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2),
                       "patch")
            index += 7
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "TAPER":
            taper = True
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "+":
            index += 3
        elif token == "DO" and last_via:
            # a via array repeats the via on a grid of steps
            across, down = int(tokens[index + 1]), int(tokens[index + 3])
            step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
            for column in range(across):
                for row in range(down):
                    if column or row:
                        wiring.add_via(group, net, last_via, point[0] + column * step_x, point[1] + row * step_y)
            index += 7
        elif token in ORIENTS and last_via:
            index += 1
        else:
            metals = wiring.add_via(group, net, token, *point)
            last_via = token
            if metals and layer in metals:
                layer = metals[-1] if layer == metals[0] else metals[0]
            index += 1


def walk_net(text, group, net, width_of, wiring):
    """Split a net's routing into pieces and draw each of them."""
    tokens = TOKEN.findall(text)
    piece = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            key = tokens[index + 1]
            if piece is not None and key in ("SHAPE", "STYLE", "MASK"):
                piece.extend(tokens[index:index + 3])
                index += 3
                continue
            if piece:
                walk_piece(piece, group, net, width_of, wiring)
            piece = None
            if key in WIRING_STARTS or key == "SHIELD":
                piece = []
                index += 3 if key == "SHIELD" else 2
                continue
            if key == "RECT":
                values = [int(v) for v in tokens[index + 3:index + 10] if v not in "()"]
                wiring.add(group, net, tokens[index + 2], box_of(values), "patch")
            elif key == "POLYGON":
                close = index + 3
                while close < len(tokens) and tokens[close] != "+":
                    close += 1
                values = [int(v) for v in tokens[index + 3:close] if v not in "()"]
                wiring.add(group, net, tokens[index + 2], box_of(values), "patch")
            elif key == "VIA":
                values = [v for v in tokens[index + 3:] if v not in "()"]
                coordinates = []
                for value in values:
                    if value in ORIENTS:
                        continue
                    if not value.lstrip("-").isdigit():
                        break
                    coordinates.append(int(value))
                for x, y in zip(coordinates[0::2], coordinates[1::2]):
                    wiring.add_via(group, net, tokens[index + 2], x, y)
            index += 2
            continue
        if token == "NEW" and piece is not None:
            if piece:
                walk_piece(piece, group, net, width_of, wiring)
            piece = []
        elif piece is not None:
            piece.append(token)
        index += 1
    if piece:
        walk_piece(piece, group, net, width_of, wiring)


def read_def(path, lef_vias, widths, keepout_size):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    units = design["units"]
    numbers = list(map(int, re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))))
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    design["rows"] = []
    for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        design["rows"].append(tuple(map(int, m.groups())))
    die = design["die"]
    keepout = (die[2] - keepout_size, die[3] - keepout_size, die[2], die[3])
    design["keepout"] = keepout

    design["components"] = {}
    for s in statements(text, "COMPONENTS"):
        m = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", s, re.S)
        if m:
            design["components"][m.group(1)] = (m.group(2), int(m.group(4)), int(m.group(5)), m.group(6))
        else:
            name, master = s.split()[1:3]
            design["components"][name] = (master, None, None, None)

    design["pins"] = {}
    for s in statements(text, "PINS"):
        name = s.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", s)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", s)
        net = re.search(r"\+ NET (\S+)", s)
        design["pins"][name] = (layer.group(1) if layer else None,
                                tuple(map(int, place.groups())) if place else None,
                                net.group(1) if net else None)

    design["blockages"] = []
    for s in statements(text, "BLOCKAGES"):
        m = re.match(r"- (LAYER \S+|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", s, re.S)
        if m:
            design["blockages"].append((m.group(1).replace("LAYER ", ""), tuple(map(int, m.groups()[1:]))))

    # Take the vias that the DEF defines over those of the LEF
    vias = {name: [(layer, tuple(round(v * units) for v in box)) for layer, box in shapes]
            for name, shapes in lef_vias.items()}
    for s in statements(text, "VIAS"):
        words = TOKEN.findall(s)
        name = words[1]
        if "VIARULE" in words:
            vias[name] = generated_via(words[2:])
        else:
            vias[name] = [(words[i + 1], box_of([int(v) for v in words[i + 2:i + 10] if v not in "()"]))
                          for i, word in enumerate(words) if word == "RECT"]

    design["vias"] = len(vias)

    # Read the non-default wire widths
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    for rule in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:] if match else []:
        rules[rule.split()[0]] = {layer: int(width) for layer, width in
                                  re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}

    # Draw the supply grid and the signal routing
    wiring = Wiring(keepout, vias)
    design["wiring"] = wiring
    for s in statements(text, "SPECIALNETS"):
        net = s.split(None, 2)[1]
        walk_net(s, "supply", net, None, wiring)

    design["nets"] = {}
    for s in statements(text, "NETS"):
        name = s.split()[1]
        head = s.split("+")[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        if not any(f"+ {key}" in s for key in WIRING_STARTS):
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", s)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}

        def width_of(layer, taper, rule_widths=rule_widths):
            if not taper and layer in rule_widths:
                return rule_widths[layer]
            return round(widths.get(layer, 0.0) * units)

        walk_net(s[len(head):], "signal", name, width_of, wiring)
    return design


def pin_shapes(path):
    """Each pin's layer, rectangle, placement and orientation, in the order of the PINS section, in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shapes = {}
    for s in statements(text, "PINS"):
        name = s.split()[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", s)
        places = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", s)
        shapes[name] = (tuple((layer, *(int(v) / units for v in box)) for layer, *box in layers),
                        tuple((int(x) / units, int(y) / units, orient) for _, x, y, orient in places))
    return shapes


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def component_box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return (x, y, x + round(width * units), y + round(height * units))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="allowed distance from the target utilization, in points")
    parser.add_argument("--pins-from", help="a DEF whose pins, shapes and order this layout must keep")
    args = parser.parse_args()

    # Read settings, libraries and layout
    settings = read_settings(args.config)
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, f) for f in ("fakeram7_256x256.lef", "fakeram_256x64.lef")]
    sizes, directions, classes, vias, widths = read_lefs(lefs)
    print(f"check reading {args.def_file}", flush=True)
    keepout_um = float(settings.get("PME_KEEPOUT_SIZE", "40"))
    try:
        with open(args.def_file) as handle:
            units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", handle.read(4096)).group(1))
    except (OSError, AttributeError) as error:
        print(f"FAIL (no readable DEF: {error})")
        return 1
    design = read_def(args.def_file, vias, widths, round(keepout_um * units))
    die = design["die"]
    keepout = design["keepout"]
    wiring = design["wiring"]
    print(f"check read {len(design['components'])} components, {len(design['nets'])} nets, "
          f"{len(wiring.routed)} nets with wiring", flush=True)

    # Tell a routed layout from a placed one by its wiring
    # Fill cells go in after detailed routing, so a DEF that holds them but no
    # wiring was written without its routes.
    spacers = sum(1 for c in design["components"].values() if classes.get(c[0], "").startswith("CORE SPACER"))
    routed = bool(wiring.routed)
    report("stage", routed or spacers == 0,
           f"routed, {len(wiring.routed)} nets with wiring" if routed else
           f"{spacers} fill and decap cells but no wiring" if spacers else "placed, no wiring in this DEF")

    # Hold the flow settings to the targets
    report("routing layers", settings.get("MIN_ROUTING_LAYER") == "M2" and
           settings.get("MAX_ROUTING_LAYER") == "M7",
           f"signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    target = float(settings.get("PME_UTILIZATION", "0")) * 100
    report("utilization target", abs(target - 53.0) < 1e-6, f"{target:.1f}%")
    report("scan chain setting", settings.get("PME_SCAN_CHAINS") == "16",
           f"{settings.get('PME_SCAN_CHAINS')} chains")

    # Derive the core from the rows and check the outline
    xs = [r[0] for r in design["rows"]] + [r[0] + r[2] * r[3] for r in design["rows"]]
    ys = [r[1] for r in design["rows"]]
    row_height = round(0.27 * units)
    core = (min(xs), min(ys), max(xs), max(ys) + row_height)
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    report("outline 3:2", abs(core_width / core_height - 1.5) < 0.01,
           f"core {core_width:.2f} x {core_height:.2f} um, ratio {core_width / core_height:.3f}")

    # Count utilization as sign-off does, taps and macros included
    # The LEF class sorts the cells. Fill and decap cells are CORE SPACER and
    # are left out, taps are CORE WELLTAP and count.
    unplaced = [n for n, c in design["components"].items() if c[1] is None]
    report("all placed", not unplaced, f"{len(unplaced)} unplaced components")
    areas = Counter()
    unknown = sorted({c[0] for c in design["components"].values() if c[0] not in sizes})
    for master, *_ in design["components"].values():
        if master not in sizes:
            continue
        cell_class = classes.get(master, "")
        group = ("macros" if cell_class.startswith("BLOCK") else
                 "fill" if cell_class.startswith("CORE SPACER") else
                 "taps" if cell_class.startswith(("CORE WELLTAP", "ENDCAP")) else "cells")
        width, height = sizes[master]
        areas[group] += width * height
    utilization = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / (core_width * core_height)
    report("utilization", abs(utilization - 53.0) <= args.tolerance and not unknown,
           f"{utilization:.1f}% of the core (53 +/- {args.tolerance:.1f}), "
           f"cells {areas['cells']:.0f}, taps {areas['taps']:.0f}, macros {areas['macros']:.0f} um2, "
           f"fill and decap {areas['fill']:.0f} um2 not counted"
           + (f"; {len(unknown)} cells without LEF, such as {unknown[0]}" if unknown else ""))

    # Keep the sensor corner free of cells and of M1 to M7
    inside = [n for n, c in design["components"].items()
              if c[1] is not None and c[0] in sizes and overlaps(component_box(design, sizes, n), keepout)]
    report("keep-out cells", not inside, f"{len(inside)} cells in the keep-out {inside[:3]}")
    hits = wiring.keepout_hits["supply"]
    report("keep-out supply", not hits,
           f"{len(hits)} grid shapes and vias on M1 to M7 in the keep-out {hits[:3]}, "
           f"of {wiring.shapes[('supply', 'wire')] + wiring.shapes[('supply', 'patch')]} shapes "
           f"and {wiring.shapes[('supply', 'via')]} vias")
    hits = wiring.keepout_hits["signal"]
    if routed:
        report("keep-out wires", not hits,
               f"{len(hits)} signal wires and vias on M1 to M7 in the keep-out {hits[:3]}, "
               f"of {wiring.shapes[('signal', 'wire')] + wiring.shapes[('signal', 'patch')]} wires "
               f"and {wiring.shapes[('signal', 'via')]} vias")
    else:
        report("keep-out wires", True, "no signal wiring in this DEF, nothing to check")
    covered = {layer for layer, box in design["blockages"]
               if box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
    missing = (SIGNAL_LAYERS | {"PLACEMENT"}) - covered
    report("keep-out blockages", not missing, f"missing {sorted(missing)}" if missing else "placement and M1 to M7")
    report("via definitions", not wiring.unknown_vias,
           f"{len(wiring.unknown_vias)} vias without a definition, such as {next(iter(wiring.unknown_vias))}"
           if wiring.unknown_vias else f"{design['vias']} vias defined in the LEF and DEF, all used ones found")

    # Keep signal wires on M2 to M7
    # Vias from M1 to M2 land on the cell pins and are allowed.
    if routed:
        off = wiring.off_layer
        report("signal layers", not off,
               f"{len(off)} signal wires or vias outside M2 to M7 {off[:3]}, "
               f"{wiring.pin_vias} pin vias from M1")
        unrouted = sorted(n for n, pins in design["nets"].items() if len(pins) > 1 and n not in wiring.routed)
        report("routed nets", not unrouted,
               f"{len(unrouted)} nets of two or more pins without wiring {unrouted[:3]}")
    else:
        report("signal layers", True, "no signal wiring in this DEF, only the settings are checked")

    # Check the edge and layer of every port
    wrong = []
    for name, (layer, place, _) in design["pins"].items():
        if place is None:
            wrong.append((name, "unplaced"))
            continue
        x, y = place
        if re.match(r"(s_axis_|s_axil_|clk$|rst_n$|cfg_phase$)", name):
            ok = layer == "M4" and x < core[0]
        elif name.startswith("m_axis_"):
            ok = layer == "M4" and x > core[2] and y < keepout[1]
        elif re.match(r"(scan_|test_mode$|mbist_)", name):
            ok = layer == "M5" and y < core[1]
        else:
            ok = False
        if not ok:
            wrong.append((name, layer, place))
    report("pin sides", not wrong, f"{len(design['pins'])} ports, {len(wrong)} misplaced {wrong[:3]}")

    # Compare every pin with the layout whose abstract this one keeps
    if args.pins_from:
        try:
            reference = pin_shapes(args.pins_from)
        except OSError as error:
            reference = None
            report("pins kept", False, f"no readable reference DEF: {error}")
        if reference is not None:
            ours = pin_shapes(args.def_file)
            moved = sorted(name for name in set(ours) & set(reference) if ours[name] != reference[name])
            missing = sorted(set(reference) - set(ours))
            extra = sorted(set(ours) - set(reference))
            order = list(ours) == list(reference)
            report("pins kept", bool(reference) and not moved and not missing and not extra and order,
                   f"{len(ours)} pins against {len(reference)} in {args.pins_from}: {len(moved)} moved "
                   f"{moved[:3]}, {len(missing)} missing, {len(extra)} extra, order "
                   f"{'the same' if order else 'differs'}")

    # Check macro orientation and order
    wrong = []
    boxes = {}
    for role, unit, master, count in MACRO_UNITS:
        found = sorted((n for n, c in design["components"].items()
                        if c[0] == master and re.match(rf"{unit}[./]", n)),
                       key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
        if len(found) != count:
            wrong.append(f"{count} {role} macros expected, {len(found)} found")
            continue
        for index, name in enumerate(found):
            orient = design["components"][name][3]
            boxes[f"{role}{index}"] = component_box(design, sizes, name)
            if orient != MACRO_ORIENT[f"{role}{index}"]:
                wrong.append(f"{name} is {orient}")
    if not wrong:
        channel = (boxes["window2"][0] - boxes["window0"][2]) / units
        loop = (boxes["automaton1"][0] - boxes["automaton0"][2]) / units
        if abs(channel - 45.0) > 1.0:
            wrong.append(f"copy channel {channel:.1f} um")
        if abs(loop - 20.0) > 1.0:
            wrong.append(f"loop channel {loop:.1f} um")
        if boxes["pattern0"][3] > keepout[1]:
            wrong.append("pattern table reaches the keep-out")
        for a in boxes:
            for b in boxes:
                if a < b and overlaps(boxes[a], boxes[b]):
                    wrong.append(f"{a} overlaps {b}")
            if not (core[0] <= boxes[a][0] and boxes[a][2] <= core[2] and
                    core[1] <= boxes[a][1] and boxes[a][3] <= core[3]):
                wrong.append(f"{a} leaves the core")
    report("macros", not wrong, "; ".join(wrong) if wrong else "orientation, channels and order as planned")

    # Index the netlist for the chain trace
    pins_of_net = design["nets"]
    net_of = {}
    for net, pins in pins_of_net.items():
        for comp, pin in pins:
            net_of[(comp, pin)] = net
    master_of = {n: c[0] for n, c in design["components"].items()}

    def is_output(comp, pin):
        return directions.get(master_of.get(comp), {}).get(pin) == "OUTPUT"

    domain_cache = {}

    def domain(net):
        start = net
        for _ in range(32):
            if net in domain_cache:
                break
            pins = pins_of_net.get(net, [])
            ports = [p for c, p in pins if c == "PIN"]
            if ports:
                domain_cache[start] = ports[0]
                return ports[0]
            drivers = [c for c, p in pins if c != "PIN" and is_output(c, p)]
            if not drivers:
                return "undriven"
            if re.match(r"u_cfg_clock_gate[./]", drivers[0]):
                domain_cache[start] = "cfg_clk"
                return "cfg_clk"
            net = net_of.get((drivers[0], "CLK")) or net_of.get((drivers[0], "A"))
        domain_cache[start] = domain_cache.get(net, "unknown")
        return domain_cache[start]

    # Follow buffers from a net to the next SI, lockup D or scan_out
    def next_step(net, chain):
        frontier, seen = [net], set()
        for _ in range(24):
            found, following = [], []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for comp, pin in pins_of_net.get(current, []):
                    master = master_of.get(comp, "")
                    if comp == "PIN" and pin == f"scan_out[{chain}]":
                        found.append(("end", None))
                    elif pin == "SI" and master.startswith("SDFH"):
                        found.append(("flop", comp))
                    elif pin == "D" and master.startswith("DLL"):
                        found.append(("lockup", comp))
                    elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                        output = net_of.get((comp, "Y"))
                        if output:
                            following.append(output)
            if found:
                return found
            frontier = following
            if not frontier:
                return []
        return []

    # Trace every chain from scan_in to scan_out
    lengths, problems, chained = [], [], set()
    chain_count = int(settings.get("PME_SCAN_CHAINS", "16"))
    for chain in range(chain_count):
        pin = design["pins"].get(f"scan_in[{chain}]")
        net = pin[2] if pin else None
        flops, lockup_pending, last_domain = [], False, None
        while net is not None:
            step = next_step(net, chain)
            if len(step) != 1:
                problems.append(f"chain {chain} breaks after {len(flops)} flops ({len(step)} ways on)")
                break
            kind, comp = step[0]
            if kind == "end":
                break
            if kind == "lockup":
                lockup_pending = True
                net = net_of.get((comp, "Q"))
                continue
            flop_domain = domain(net_of.get((comp, "CLK")))
            if last_domain is not None and flop_domain != last_domain and not lockup_pending:
                problems.append(f"chain {chain} changes from {last_domain} to {flop_domain} without a lockup")
            if comp in chained:
                problems.append(f"chain {chain} loops at {comp}")
                break
            chained.add(comp)
            flops.append(comp)
            last_domain, lockup_pending = flop_domain, False
            net = net_of.get((comp, "QN"))
        lengths.append(len(flops))
        if flops and RESET_STAGE.match(flops[-1]):
            problems.append(f"chain {chain} ends on the reset stage {flops[-1]}")
    report("chain count", len(lengths) == 16 and min(lengths) > 0, f"{len(lengths)} chains traced")
    spread = max(lengths) - min(lengths) if lengths else 0
    report("chain lengths", spread <= 1 and not problems,
           f"{min(lengths)} to {max(lengths)} flops" + (f"; {'; '.join(problems[:3])}" if problems else ""))

    # Every scan flop is on a chain and only the synchronizers stay plain
    # An unused spare flop has its clock, data, scan input and enable on the
    # tie net of its group, and is set apart.
    scan_flops = {n for n, m in master_of.items() if m.startswith("SDFH")}
    spares = set()
    for name in scan_flops:
        group = re.match(r"spare_g\d{3}_", name)
        if not group:
            continue
        tie_net, tie_cell = group.group(0) + "lo", group.group(0) + "tielo"
        if (all(net_of.get((name, pin)) == tie_net for pin in ("CLK", "D", "SE", "SI"))
                and (tie_cell, "L") in pins_of_net.get(tie_net, [])
                and master_of.get(tie_cell, "").startswith("TIELO")):
            spares.add(name)
    scan_flops -= spares
    plain = sorted(n for n, m in master_of.items() if re.match(r"(DFF|DHL)", m))
    report("full scan", scan_flops == chained and len(plain) == 4 and all(SYNC_STAGE.match(n) for n in plain),
           f"{len(chained)} of {len(scan_flops)} scan flops chained, {len(plain)} plain flops"
           + (f", {len(spares)} unused spare flops set apart" if spares else ""))

    print("PASS" if not failures else f"FAIL ({', '.join(failures)})", flush=True)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
