#!/usr/bin/env python3
# Abstract over the sensor keep-out

import argparse
import re
import sys

from check_floorplan import generated_via

TOKEN = re.compile(r"[()]|[^\s()]+")
LOWER_LAYERS = [f"M{index}" for index in range(1, 8)]
STACK_LAYERS = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 9)]
WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
FAULT_CASES = ["none", "bloat", "lower", "landing", "m8-solid", "m8-missing", "outline"]
checks = []


def report(name, ok, detail):
    line = f"check {name:<10} {'ok  ' if ok else 'FAIL'} {detail}"
    checks.append((name, ok, line))
    print(line, flush=True)


def um(value, dbu):
    return f"{value / dbu:g}"


def box_text(box, dbu):
    return "(" + " ".join(um(value, dbu) for value in box) + ")"


# Rectangle arithmetic in database units
def clip(box, window):
    piece = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
    return piece if piece[0] < piece[2] and piece[1] < piece[3] else None


def cells(window, *groups):
    """Split a window into the cells of every edge of the groups, each with the groups that cover it."""
    xs = {window[0], window[2]}
    ys = {window[1], window[3]}
    clipped = []
    for group in groups:
        pieces = [piece for piece in (clip(box, window) for box in group) if piece]
        clipped.append(pieces)
        for piece in pieces:
            xs.update((piece[0], piece[2]))
            ys.update((piece[1], piece[3]))
    xs, ys = sorted(xs), sorted(ys)
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            covered = tuple(any(piece[0] <= left and piece[2] >= right and piece[1] <= bottom and piece[3] >= top
                                for piece in pieces) for pieces in clipped)
            yield (left, bottom, right, top), covered


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def compare(window, shown, drawn):
    """Return the area shown but not drawn and the area drawn but not shown."""
    extra = missing = 0
    for cell, (is_shown, is_drawn) in cells(window, shown, drawn):
        if is_shown and not is_drawn:
            extra += area(cell)
        elif is_drawn and not is_shown:
            missing += area(cell)
    return extra, missing


def uncovered(window, boxes):
    return sum(area(cell) for cell, (covered,) in cells(window, boxes) if not covered)


# Read the abstract
def read_lef(path):
    lef = {"dbu": None, "size": None, "macros": 0, "pins": {}, "obstructions": {}, "unparsed": [], "lines": []}
    with open(path) as handle:
        lef["lines"] = handle.read().splitlines()
    section = pin = layer = None
    for number, line in enumerate(lef["lines"], 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            lef["dbu"] = int(words[2])
        elif words[0] == "MACRO":
            lef["macros"] += 1
            section = "macro"
        elif words[0] == "SIZE" and section == "macro":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and section == "macro":
            pin, layer, section = words[1], None, "pin"
        elif words[0] == "OBS" and section == "macro":
            layer, section = None, "obs"
        elif words[0] == "END" and section in ("pin", "obs") and (section == "obs" or words[1:] == [pin]):
            section = "macro"
        elif section in ("pin", "obs") and words[0] == "LAYER":
            layer = words[1]
            if len(words) > 2:
                lef["unparsed"].append(f"line {number}: {line.strip()}")
        elif section in ("pin", "obs") and words[0] == "RECT" and layer:
            box = tuple(float(word) for word in words[1:5])
            shapes = lef["obstructions"] if section == "obs" else lef["pins"].setdefault(pin, {})
            shapes.setdefault(layer, []).append(box)
        elif section == "obs" or (section == "pin" and words[0] in ("POLYGON", "VIA")):
            lef["unparsed"].append(f"line {number}: {line.strip()}")
    return lef


def lef_boxes(boxes, dbu):
    return [tuple(round(value * dbu) for value in box) for box in boxes]


# Read the routed DEF
def section_text(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_vias(text, unparsed):
    counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
              "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
    vias = {}
    for statement in (text or "").split(";"):
        words = TOKEN.findall(statement)
        if not words:
            continue
        name = words[1]
        options, shapes, index = {}, [], 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                values = [int(word) for word in words[index + 3:index + 11] if word not in "()"]
                shapes.append((words[index + 2], (min(values[0::2]), min(values[1::2]),
                                                  max(values[0::2]), max(values[1::2]))))
                index += 11
            elif words[index] == "+" and words[index + 1] in counts:
                options[words[index + 1]] = words[index + 2:index + 2 + counts[words[index + 1]]]
                index += 2 + counts[words[index + 1]]
            else:
                unparsed.append(f"via {name}: {' '.join(words[index:index + 4])}")
                break
        vias[name] = generated_via(words[2:]) if "VIARULE" in options else shapes
    return vias


def special_shapes(text, vias, layers, unparsed):
    """Return the shapes of the special wiring on the given layers."""
    shapes = []
    for statement in (text or "").split(";"):
        words = TOKEN.findall(statement)
        index = 0
        while index < len(words) - 1 and not (words[index] == "NEW" or
                                              (words[index] == "+" and words[index + 1] in WIRE_STARTS)):
            if words[index] == "+" and words[index + 1] in ("RECT", "POLYGON", "VIA"):
                unparsed.append(f"special net {words[1]}: {' '.join(words[index:index + 3])}")
            index += 1
        layer = width = None
        points = []
        while index < len(words):
            word = words[index]
            if word == "NEW" or (word == "+" and words[index + 1] in WIRE_STARTS):
                index += 1 if word == "NEW" else (3 if words[index + 1] == "SHIELD" else 2)
                layer, width, points = words[index], int(words[index + 1]), []
                index += 2
            elif word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                last = points[-1] if points else (0, 0, 0)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                if points and layer in layers:
                    (x1, y1, extension1), half = points[-1], width / 2
                    if y1 == y:
                        shapes.append((layer, (min(x1, x) - extension1, y - half, max(x1, x) + extension, y + half)))
                    elif x1 == x:
                        shapes.append((layer, (x - half, min(y1, y) - extension1, x + half, max(y1, y) + extension)))
                    else:
                        unparsed.append(f"diagonal wire on {layer} at ({x}, {y})")
                points.append((x, y, extension))
                index = end + 1
            elif word in vias and points:
                x, y, _ = points[-1]
                for via_layer, box in vias[word]:
                    if via_layer in layers:
                        shapes.append((via_layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
                if index + 1 < len(words) and words[index + 1] == "DO":
                    unparsed.append(f"via array {word} at ({x}, {y})")
                index += 1
            elif word == "+":
                if words[index + 1] not in ("USE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                    unparsed.append(f"special wiring option {' '.join(words[index:index + 2])}")
                index += 2
            else:
                unparsed.append(f"special wiring word {word}")
                index += 1
    return shapes


def read_def(path, vias_wanted):
    with open(path) as handle:
        text = handle.read()
    unparsed = []
    design = {"unparsed": unparsed}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design["dbu"] = int(units.group(1)) if units else None
    design["die"] = tuple(map(int, die.groups())) if die else None
    design["blockages"] = []
    for statement in (section_text(text, "BLOCKAGES") or "").split(";"):
        match = re.match(r"\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$", statement)
        if match:
            design["blockages"].append((match.group(1), tuple(map(int, match.groups()[1:]))))
    vias = read_vias(section_text(text, "VIAS"), unparsed)
    special = section_text(text, "SPECIALNETS")
    if special is None:
        unparsed.append("no SPECIALNETS section")
    design["shapes"] = special_shapes(special, vias, vias_wanted, unparsed)
    design["special_wires"] = len(re.findall(r"\b(?:ROUTED|NEW) ", special or ""))

    # Regular wiring and pins above M7 are not judged here
    nets = section_text(text, "NETS") or ""
    upper_vias = {name for name, shapes in vias.items() if any(layer in vias_wanted for layer, _ in shapes)}
    via_uses = re.findall(r"\) ([A-Za-z]\w*)", nets)
    upper_vias |= {name for name in set(via_uses) if re.search(r"7_?8|8_?9|9Pad", name)}
    regular = len(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER) (?:M8|M9)\b", nets))
    regular += sum(1 for name in via_uses if name in upper_vias)
    if regular:
        unparsed.append(f"{regular} regular wires or vias on M8 or M9")
    pins = len(re.findall(r"\+ LAYER (?:M8|M9)\b", section_text(text, "PINS") or ""))
    if pins:
        unparsed.append(f"{pins} pin shapes on M8 or M9")
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*set env\((\w+)\) "?([^"]*)"?\s*$', line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# Find the keep-out and the sensor's landing
def find_keepout(design):
    boxes = {}
    for layer, box in design["blockages"]:
        if layer in LOWER_LAYERS:
            boxes.setdefault(layer, []).append(box)
    found = {box for layer in LOWER_LAYERS for box in boxes.get(layer, [])}
    if sorted(boxes) != sorted(LOWER_LAYERS) or any(len(boxes[layer]) != 1 for layer in boxes) or len(found) != 1:
        return None, f"the DEF's routing blockages on M1 to M7 are not one rectangle on each layer: {boxes}"
    return found.pop(), ""


def find_landing(design, settings, keepout):
    dbu, die = design["dbu"], design["die"]
    pitch = round(float(settings["PME_BUMP_PITCH"]) * dbu)
    first = round(float(settings["PME_BUMP_FIRST"]) * dbu)
    half = round(float(settings["PME_BUMP_LANDING"]) * dbu / 2)
    landings = []
    x = first
    while x + half <= die[2]:
        y = first
        while y + half <= die[3]:
            landings.append((x - half, y - half, x + half, y + half))
            y += pitch
        x += pitch
    inside = [landing for landing in landings if clip(landing, keepout) == landing]
    if len(inside) != 1:
        return None, landings, f"{len(inside)} bump landings lie inside the keep-out, not one"
    landing = inside[0]
    clearing = [box for layer, box in design["blockages"] if layer == "M9" and clip(landing, box) == landing]
    if not clearing:
        return None, landings, f"no M9 blockage of the DEF covers the sensor's landing {landing}"
    return landing, landings, ""


# Write an abstract with a known fault
def write_fault(lef, case, keepout, landing, die, dbu, path):
    def rect_line(box):
        return "     RECT  " + " ".join(um(value, dbu) for value in box) + " ;"

    outline = die
    changes = {}
    if case == "bloat":
        changes = {layer: "outline" for layer in LOWER_LAYERS + ["M8"]}
        changes["M9"] = "landing"
    elif case == "lower":
        changes = {"M7": "outline"}
    elif case == "landing":
        changes = {"M9": "landing"}
    elif case == "m8-solid":
        changes = {"M8": "outline"}
    elif case == "m8-missing":
        changes = {"M8": "drop keep-out"}
    elif case == "outline":
        changes = {"M3": "drop first"}
    lines, in_obstruction, layer, first = [], False, None, False
    for line in lef["lines"]:
        if line.strip() == "OBS":
            in_obstruction = True
        elif in_obstruction and line.strip() == "END":
            in_obstruction = False
        elif in_obstruction and line.strip().startswith("LAYER "):
            layer, first = line.split()[1], True
            lines.append(line)
            if changes.get(layer) == "outline":
                lines.append(rect_line(outline))
            elif changes.get(layer) == "landing":
                lines.append(rect_line(landing))
            continue
        if in_obstruction and line.strip().startswith("RECT") and layer in changes:
            box = lef_boxes([tuple(float(word) for word in line.replace(";", " ").split()[1:5])], dbu)[0]
            if changes[layer] == "outline":
                continue
            if changes[layer] == "drop keep-out" and clip(box, keepout):
                continue
            if changes[layer] == "drop first" and first:
                first = False
                continue
        lines.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"abstract keep-out: wrote the {case} fault to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract to check")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF behind it")
    parser.add_argument("--vars", required=True, help="the layout's settings as the flow exported them (vars.tcl)")
    parser.add_argument("--report", help="report file, written whatever the result")
    parser.add_argument("--write-fault", choices=FAULT_CASES, help="write a faulty copy of the abstract instead")
    parser.add_argument("--out", help="the faulty copy")
    args = parser.parse_args()

    print(f"abstract keep-out: abstract {args.lef}")
    print(f"abstract keep-out: DEF {args.def_path}")
    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_path, {"M8", "M9"})
        settings = read_settings(args.vars)
    except (OSError, ValueError, IndexError, KeyError) as error:
        return finish(args, [f"check inputs     FAIL cannot read the inputs: {error}"], False)

    # Check the inputs and find the corner
    problems = []
    dbu = design["dbu"]
    if lef["macros"] != 1 or not lef["obstructions"]:
        problems.append(f"{lef['macros']} macros and {len(lef['obstructions'])} obstruction layers in the abstract")
    if lef["dbu"] is not None and lef["dbu"] != dbu:
        problems.append(f"the abstract has {lef['dbu']} database units per micron and the DEF {dbu}")
    if design["die"] is None or dbu is None:
        problems.append("the DEF has no DIEAREA or UNITS")
    elif lef["size"] is None or (round(lef["size"][0] * dbu), round(lef["size"][1] * dbu)) != \
            (design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]):
        problems.append(f"the abstract's size {lef['size']} is not the DEF's outline {design['die']}")
    problems += lef["unparsed"][:5] + design["unparsed"][:5]
    keepout = landing = None
    landings = []
    if not problems:
        keepout, problem = find_keepout(design)
        if keepout:
            missing = [name for name in ("PME_BUMP_PITCH", "PME_BUMP_FIRST", "PME_BUMP_LANDING") if name not in settings]
            if missing:
                problem = f"{args.vars} does not set {' '.join(missing)}"
            else:
                landing, landings, problem = find_landing(design, settings, keepout)
        if problem:
            problems.append(problem)
    if problems:
        report("inputs", False, "; ".join(problems))
        return finish(args, [line for _, _, line in checks], False)
    report("inputs", True, f"keep-out {box_text(keepout, dbu)}, sensor's landing {box_text(landing, dbu)}, "
           f"{design['special_wires']} special wires, {len(design['shapes'])} shapes on M8 and M9")

    if args.write_fault:
        write_fault(lef, args.write_fault, keepout, landing, design["die"], dbu, args.out)
        return 0

    obstructions = {layer: lef_boxes(boxes, dbu) for layer, boxes in lef["obstructions"].items()}
    windows = {"M8": keepout, "M9": landing}
    drawn = {layer: [box for shape_layer, box in design["shapes"] if shape_layer == layer and clip(box, windows[layer])]
             for layer in ("M8", "M9")}
    die = design["die"]
    square = lambda value: f"{value / dbu / dbu:.3f} um2"

    # Every layer below M8 stays open over the keep-out, the implants included
    overlaps = {layer: sum(area(piece) for piece in (clip(box, keepout) for box in obstructions.get(layer, [])) if piece)
                for layer in sorted(set(LOWER_LAYERS) | set(obstructions) - {"M8", "M9"})}
    blocked = {layer: value for layer, value in overlaps.items() if value}
    report("keep-out", not blocked, "every layer below M8 open over the keep-out" if not blocked else
           "obstructions over the keep-out on " + ", ".join(f"{layer} {square(value)}" for layer, value in blocked.items()))

    # The rest of the block stays blocked
    holes = [box for box in landings if box != landing] + [landing]
    gaps = {layer: uncovered(die, obstructions.get(layer, []) + [keepout]) for layer in LOWER_LAYERS + ["M8"]}
    gaps["M9"] = uncovered(die, obstructions.get("M9", []) + holes)
    open_layers = {layer: value for layer, value in gaps.items() if value}
    report("outline", not open_layers, "M1 to M8 blocked outside the keep-out, M9 outside the landings"
           if not open_layers else "open outside the keep-out and the landings on " +
           ", ".join(f"{layer} {square(value)}" for layer, value in open_layers.items()))

    # M9 over the sensor's landing is blocked only where metal is drawn
    extra, missing = compare(landing, obstructions.get("M9", []), drawn["M9"])
    pinned = sorted(name for name, shapes in lef["pins"].items()
                    if any(clip(box, landing) for box in lef_boxes(shapes.get("M9", []), dbu)))
    landing_ok = not extra and not missing and not pinned
    report("landing", landing_ok, f"M9 blocked {square(extra)} beyond drawn metal, {square(missing)} of drawn metal "
           f"not shown, {len(drawn['M9'])} drawn shapes" + (f", pins {' '.join(pinned)} on the landing" if pinned else ""))

    # M8 over the keep-out is blocked where metal is drawn
    extra, missing = compare(keepout, obstructions.get("M8", []), drawn["M8"])
    drawn_area = sum(area(cell) for cell, (covered,) in cells(keepout, drawn["M8"]) if covered)
    report("M8", not extra and not missing, f"{len(drawn['M8'])} drawn shapes cover {square(drawn_area)} of the "
           f"keep-out, blocked beyond them {square(extra)}, drawn but not shown {square(missing)}")

    # Look for an open column from the landing down into the keep-out
    window = clip(landing, keepout)
    layers = [layer for layer in STACK_LAYERS if obstructions.get(layer)]
    free = [cell for cell, covered in cells(window, *(obstructions[layer] for layer in layers)) if not any(covered)]
    widest = max(free, key=lambda cell: min(cell[2] - cell[0], cell[3] - cell[1]), default=None)
    report("path", bool(free), f"{square(sum(area(cell) for cell in free))} of the landing open on "
           f"{layers[0] if layers else 'no layer'} to {layers[-1] if layers else 'no layer'}" +
           (f", widest opening {um(widest[2] - widest[0], dbu)} x {um(widest[3] - widest[1], dbu)} um"
            f" at {box_text(widest, dbu)}" if widest else ""))

    passed = all(ok for _, ok, _ in checks)
    return finish(args, [line for _, _, line in checks], passed)


def finish(args, lines, passed):
    failed = [line.split()[1] for line in lines if line.split()[2:3] == ["FAIL"]]
    verdict = "PASS" if passed else "FAIL"
    summary = f"abstract keep-out: {verdict}" + (f" on {', '.join(failed)}" if failed else "")
    if not passed and not checks:
        print(lines[0])
    print(summary)
    print(verdict)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join([f"abstract {args.lef}", f"def {args.def_path}"] + lines + [summary, verdict]) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
