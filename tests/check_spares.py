#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import math
import os
import re
import sys
import time
from array import array
from collections import Counter, defaultdict, deque

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CELL_LEFS = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
MACRO_LEFS = [os.path.join(LEF_DIR, name) for name in ("fakeram7_256x256.lef", "fakeram_256x64.lef")]

# Kinds of a group: master, cells in a full group, cells in a channel group
KINDS = {
    "inv": ("INVx2_ASAP7_75t_L", 2, 1),
    "buf": ("BUFx2_ASAP7_75t_L", 2, 1),
    "nand": ("NAND2x1_ASAP7_75t_L", 2, 1),
    "nor": ("NOR2x1_ASAP7_75t_L", 2, 1),
    "ao": ("AO21x1_ASAP7_75t_L", 1, 1),
    "oa": ("OA21x2_ASAP7_75t_L", 1, 1),
    "xor": ("XOR2x1_ASAP7_75t_L", 1, 1),
    "xnor": ("XNOR2x1_ASAP7_75t_L", 1, 1),
    "sel": ("AO22x1_ASAP7_75t_L", 1, 1),
    "sdf": ("SDFHx1_ASAP7_75t_L", 2, 1),
}
TIES = {"tielo": ("TIELOx1_ASAP7_75t_L", "L"), "tiehi": ("TIEHIx1_ASAP7_75t_L", "H")}
SPARE_NAME = re.compile(r"spare_g(\d{3})_(?:(tielo|tiehi)|([a-z]+)(\d+))$")
ROUTING_LAYERS = {f"M{i}" for i in range(1, 8)}
CHAIN_BUFFERS = re.compile(r"(BUF|HB|INV|CKINV)")

# Regions of the reach table, x in microns
REGIONS = [
    ("west band", "0 to 52.16"),
    ("copy channel", "85.41 to 130.41, y < 170.74"),
    ("window block rest", "52.16 to 163.66, top rows"),
    ("scanner and reporter", "above 163.66"),
    ("loop channel", "197.01 to 217.01, y < 86.16"),
]


def region_of(x, y):
    if 197.01 <= x <= 217.01 and y < 86.16:
        return "loop channel"
    if 85.41 <= x <= 130.41 and y < 170.74:
        return "copy channel"
    if x < 52.16:
        return "west band"
    if x > 163.66:
        return "scanner and reporter"
    return "window block rest"


class Report:
    """Print each line as it comes, and keep it for the report file"""

    def __init__(self):
        self.lines = []
        self.failed = []

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def item(self, stage, name, ok, detail):
        label = f"{stage} {name}" if stage else name
        self.say(f"check {label:<30} {'ok  ' if ok else 'FAIL'} {detail}")
        if not ok:
            self.failed.append(label)

    def skip(self, stage, name, detail):
        label = f"{stage} {name}" if stage else name
        self.say(f"check {label:<30} --   {detail}")

    def write(self, path):
        if path:
            with open(path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


def few(items, count=3):
    """The first few of a list, in parentheses, or nothing"""
    if not items:
        return ""
    more = ", ..." if len(items) > count else ""
    return f" ({', '.join(items[:count])}{more})"


def read_lefs(paths):
    """Sizes, classes and pin directions of the cells and macros"""
    sizes, classes, directions = {}, {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        skipping = False
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                elif skipping:
                    skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    classes[macro] = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return sizes, classes, directions


def read_def(path):
    """Components, rows, blockages and connections of a DEF; the wiring is skipped"""
    design = {"path": path, "components": {}, "rows": [], "blockages": [], "nets": {}, "net_use": {},
              "unparsed": []}
    section = None
    statement = []
    net = None
    collecting = False
    component = re.compile(r"- (\S+) (\S+)(?:.*?\+ (PLACED|FIXED|COVER|UNPLACED)"
                           r"(?: \( (-?\d+) (-?\d+) \) (\S+))?)?")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    ended = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                ended = ended or text == "END DESIGN"
                if text.startswith("DESIGN "):
                    design["name"] = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = list(map(int, re.findall(r"-?\d+", text)))
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                                     max(numbers[0::2]), max(numbers[1::2]))
                elif text.startswith("ROW "):
                    words = text.split()
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11])))
                elif re.match(r"(COMPONENTS|BLOCKAGES|NETS) \d+ ;", text):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section = None
                continue

            # Take the connections of a net up to its first option
            if section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    head = text.split(" + ")[0]
                    design["nets"][net] = connection.findall(head)
                    collecting = " + " not in text and not text.endswith(";")
                elif collecting and text.startswith("("):
                    head = text.split(" + ")[0]
                    design["nets"][net].extend(connection.findall(head))
                    collecting = " + " not in text and not text.endswith(";")
                else:
                    collecting = False
                use = re.search(r"\+ USE (\S+)", text)
                if use and net:
                    design["net_use"][net] = use.group(1)
                continue

            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = component.match(whole)
                if not match:
                    design["unparsed"].append(whole[:80])
                    continue
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, status, None if x is None else int(x),
                                              None if y is None else int(y), orient)
            elif section == "BLOCKAGES":
                kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", whole)
                rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", whole)
                if not kind or not rects:
                    design["unparsed"].append(whole[:80])
                    continue
                for rect in rects:
                    design["blockages"].append((kind.group(2) or "PLACEMENT", "+ SOFT" in whole,
                                                tuple(map(int, rect))))
    if section is not None or not ended:
        raise ValueError(f"{path} ends inside its {section or 'design'} section")
    if "units" not in design or "die" not in design:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return design


def box_of(design, sizes, name):
    master, _, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return (x, y, x + round(width * units), y + round(height * units))


def gap(a, b):
    """Distance between two boxes, 0 where they touch or overlap"""
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return max(dx, dy)


def spares_of(design):
    """Spare cells by name: group, kind, index; and names that break the convention"""
    spares, strange = {}, []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            strange.append(name)
            continue
        group, tie, kind, index = match.groups()
        spares[name] = (group, tie or kind, None if tie else int(index))
    return spares, strange


def layout_facts(design, sizes, classes):
    """Macros, keep-out boxes, core, and the kind of every component"""
    units = design["units"]
    facts = {"macros": {}, "keepout": [], "kind": {}}
    for name, (master, *_rest) in design["components"].items():
        cell_class = classes.get(master, "")
        if cell_class.startswith("BLOCK"):
            kind = "macro"
        elif cell_class.startswith("CORE SPACER") or name.startswith("FILLER") or master.startswith(("FILLER",
                                                                                                    "DECAP")):
            kind = "fill"
        elif cell_class.startswith(("CORE WELLTAP", "ENDCAP")) or name.startswith("TAP"):
            kind = "tap"
        elif name.startswith("spare_"):
            kind = "spare"
        else:
            kind = "logic"
        facts["kind"][name] = kind
        if kind == "macro" and master in sizes and design["components"][name][2] is not None:
            facts["macros"][name] = box_of(design, sizes, name)
    for layer, soft, rect in design["blockages"]:
        if layer in ROUTING_LAYERS or (layer == "PLACEMENT" and not soft):
            facts["keepout"].append(rect)
    facts["routing_blocks"] = [rect for layer, soft, rect in design["blockages"] if layer in ROUTING_LAYERS]

    # Take the core from the rows, or the die less the margin
    if design["rows"]:
        ys = sorted({row[1] for row in design["rows"]})
        pitch = min((b - a for a, b in zip(ys, ys[1:])), default=round(0.27 * units))
        facts["core"] = (min(row[0] for row in design["rows"]), ys[0],
                         max(row[0] + row[2] * row[4] for row in design["rows"]), ys[-1] + pitch)
        facts["core_source"] = "from the DEF rows"
    else:
        margin = round(2.16 * units)
        die = design["die"]
        facts["core"] = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        facts["core_source"] = "the die less a 2.16 um margin, the DEF has no rows"
    return facts


def net_index(design):
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    return net_of


def chain_nets(design, spares, directions, net_of):
    """Nets of the scan chains: scan inputs and outputs, every flop's SI, and the buffers before them"""
    masters = {name: entry[0] for name, entry in design["components"].items()}
    seeds = set()
    for net, pins in design["nets"].items():
        for comp, pin in pins:
            if comp == "PIN" and pin.startswith(("scan_in", "scan_out")):
                seeds.add(net)
            elif comp not in spares and ((pin == "SI" and masters.get(comp, "").startswith("SDF")) or
                                         (pin == "D" and masters.get(comp, "").startswith("DLL"))):
                seeds.add(net)
    chain, queue = set(seeds), deque(seeds)
    while queue:
        net = queue.popleft()
        for comp, pin in design["nets"][net]:
            master = masters.get(comp, "")
            if comp == "PIN" or directions.get(master, {}).get(pin) != "OUTPUT" or not CHAIN_BUFFERS.match(master):
                continue
            before = net_of.get((comp, "A"))
            if before and before not in chain:
                chain.add(before)
                queue.append(before)
    return chain


def reach_field(design, sizes, facts, sources, step_um):
    """Distance in raster steps from the nearest source, around macros and the keep-out"""
    units = design["units"]
    die = design["die"]
    step = round(step_um * units)
    columns = math.ceil((die[2] - die[0]) / step)
    rows = math.ceil((die[3] - die[1]) / step)
    blocked = bytearray(columns * rows)
    obstacles = list(facts["macros"].values()) + facts["routing_blocks"]

    # Block every raster cell that lies wholly inside an obstacle
    for x0, y0, x1, y1 in obstacles:
        first_column = max(0, -(-(x0 - die[0]) // step))
        last_column = min(columns, (x1 - die[0]) // step)
        first_row = max(0, -(-(y0 - die[1]) // step))
        last_row = min(rows, (y1 - die[1]) // step)
        for row in range(first_row, last_row):
            start = row * columns
            blocked[start + first_column:start + last_column] = b"\1" * max(0, last_column - first_column)

    def cell(x, y):
        column = min(columns - 1, max(0, (x - die[0]) // step))
        row = min(rows - 1, max(0, (y - die[1]) // step))
        return row * columns + column

    distance = array("i", [-1]) * (columns * rows)
    origin = array("i", [-1]) * (columns * rows)
    queue = deque()
    for label, (x, y) in sources:
        index = cell(x, y)
        if distance[index] < 0 and not blocked[index]:
            distance[index] = 0
            origin[index] = label
            queue.append(index)
    while queue:
        index = queue.popleft()
        row, column = divmod(index, columns)
        following = distance[index] + 1
        for neighbour, inside in ((index - 1, column > 0), (index + 1, column < columns - 1),
                                  (index - columns, row > 0), (index + columns, row < rows - 1)):
            if inside and distance[neighbour] < 0 and not blocked[neighbour]:
                distance[neighbour] = following
                origin[neighbour] = origin[index]
                queue.append(neighbour)
    return {"distance": distance, "origin": origin, "cell": cell, "step": step, "columns": columns,
            "rows": rows, "blocked": sum(blocked)}


def center(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def judge_layout(report, stage, design, sizes, classes, directions, args, apart=frozenset()):
    """Items 1 to 5 and the figures of one DEF; returns the spares by name.
    The spares in apart are in use and left out of the tie, output, chain and clock items."""
    units = design["units"]
    components = design["components"]
    facts = layout_facts(design, sizes, classes)
    spares, strange = spares_of(design)

    # Hold the DEF to the libraries
    unknown = sorted({entry[0] for entry in components.values() if entry[0] not in sizes})
    unplaced = sorted(name for name, entry in components.items() if entry[2] is None)
    report.item(stage, "read", not design["unparsed"] and not unknown and not unplaced and bool(components),
                f"{len(components)} components, {len(design['nets'])} nets, {len(facts['macros'])} macros, "
                f"{len(design['unparsed'])} statements not understood{few(design['unparsed'], 2)}, "
                f"{len(unknown)} masters without LEF{few(unknown, 3)}, {len(unplaced)} unplaced{few(unplaced, 3)}")
    if unknown or unplaced or not components:
        return spares

    # Sort the spares into groups and hold each to the kinds
    groups = defaultdict(dict)
    for name, (group, kind, index) in spares.items():
        groups[group][name] = (kind, index)
    problems = [f"{name} is no kind of the convention" for name in strange]
    complete, shape = set(), {}
    for group in sorted(groups):
        members = groups[group]
        present = defaultdict(list)
        for name, (kind, index) in members.items():
            if kind in TIES:
                expected = TIES[kind][0]
            elif kind in KINDS:
                expected = KINDS[kind][0]
            else:
                problems.append(f"{name} is no kind of the convention")
                continue
            if components[name][0] != expected:
                problems.append(f"{name} is {components[name][0]}, not {expected}")
                continue
            present[kind].append(index)
        full = any(len(present.get(kind, [])) > 1 for kind in KINDS)
        shape[group] = "full" if full else "channel"
        for kind, (_, full_count, channel_count) in KINDS.items():
            count = full_count if full else channel_count
            indices = sorted(present.get(kind, []))
            if not indices:
                problems.append(f"g{group} ({shape[group]}) has no {kind}")
            elif indices != list(range(count)):
                problems.append(f"g{group} ({shape[group]}) has {', '.join(f'{kind}{i}' for i in indices)}, "
                                f"wants {kind}0 to {kind}{count - 1}")
        for tie in TIES:
            if len(present.get(tie, [])) != 1:
                problems.append(f"g{group} has no spare_g{group}_{tie}")
        if all(present.get(kind) for kind in KINDS):
            complete.add(group)
    numbers = sorted(int(group) for group in groups)
    gaps = sorted(set(range(numbers[0], numbers[-1] + 1)) - set(numbers)) if numbers else []
    if not groups:
        problems.append("no spare groups in the DEF")
    group_boxes = {}
    for group, members in groups.items():
        boxes = [box_of(design, sizes, name) for name in members]
        group_boxes[group] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                              max(b[2] for b in boxes), max(b[3] for b in boxes))
    places = Counter((shape[group], region_of(*(v / units for v in center(box))))
                     for group, box in group_boxes.items())
    full_groups = sum(1 for group in groups if shape[group] == "full")
    channel_groups = len(groups) - full_groups
    where = []
    for kind, total in (("full", full_groups), ("channel", channel_groups)):
        spread = ", ".join(f"{places[(kind, region)]} {region}" for region, _ in REGIONS if places[(kind, region)])
        where.append(f"{total} {kind}" + (f" ({spread})" if spread else ""))
    report.item(stage, "groups", not problems,
                f"{len(groups)} groups: {', '.join(where)}; "
                f"{len(complete)} complete, {len(spares)} cells, numbered "
                + (f"{numbers[0]:03d} to {numbers[-1]:03d}" if numbers else "-")
                + (f" without {', '.join(f'{n:03d}' for n in gaps)}" if gaps else "")
                + (f"; faults: {'; '.join(problems[:6])}{'; ...' if len(problems) > 6 else ''}" if problems else ""))

    # Measure the reach from the complete groups around macros and the keep-out
    logic = [name for name, kind in facts["kind"].items() if kind == "logic"]
    sources = [(int(group), center(box_of(design, sizes, name)))
               for group in complete for name in groups[group]]
    started = time.time()
    field = reach_field(design, sizes, facts, sources, args.raster)
    step_um = field["step"] / units
    table = defaultdict(list)
    worst = (-1.0, None)
    unreachable = []
    for name in logic:
        x, y = center(box_of(design, sizes, name))
        index = field["cell"](x, y)
        steps = field["distance"][index]
        region = region_of(x / units, y / units)
        if steps < 0:
            unreachable.append(name)
            table[region].append(math.inf)
            continue
        reach = steps * step_um
        table[region].append(reach)
        if reach > worst[0]:
            worst = (reach, name, x / units, y / units, region, field["origin"][index])
    beyond = sum(1 for values in table.values() for value in values if value > args.reach)
    report.say(f"spares {stage}: reach raster {field['columns']} x {field['rows']} at {step_um:.2f} um, "
               f"{field['blocked']} cells blocked by {len(facts['macros'])} macros and "
               f"{len(facts['routing_blocks'])} routing blockages, {len(sources)} source cells in "
               f"{len(complete)} complete groups, {len(logic)} logic cells, {time.time() - started:.1f} s")
    report.say(f"  {'region':<22} {'x (um)':<28} {'cells':>6} {'worst':>7} {'mean':>6} {'beyond':>6}")
    everywhere = [value for values in table.values() for value in values]
    die = design["die"]
    for region, span in REGIONS + [("all", f"{die[0] / units:g} to {die[2] / units:g}, the die")]:
        values = everywhere if region == "all" else table.get(region, [])
        finite = [value for value in values if value != math.inf]
        over = sum(1 for value in values if value > args.reach)
        report.say(f"  {region:<22} {span:<28} {len(values):>6} "
                   f"{max(values) if values else 0:>7.2f} {sum(finite) / len(finite) if finite else 0:>6.2f} {over:>6}")
    if worst[1]:
        reach, name, x, y, region, origin = worst
        worst_text = (f"worst {reach:.2f} um (limit {args.reach:.1f}) at {name} ({x:.2f}, {y:.2f}) in the "
                      f"{region}, from group g{origin:03d}")
    else:
        worst_text = "no logic cell reached"
    report.item(stage, "reach", bool(logic) and bool(complete) and not beyond and not unreachable,
                f"{worst_text}; {beyond} cells beyond {args.reach:.1f} um, "
                f"{len(unreachable)} unreachable{few(unreachable)}")

    # Tie every spare input to its group's net, and leave every output open
    net_of = net_index(design)
    nets = design["nets"]
    off_tie, loaded, checked_inputs, open_outputs = [], [], 0, 0
    for name, (group, kind, _) in sorted(spares.items()):
        if name in apart:
            continue
        master = components[name][0]
        tie_net = f"spare_g{group}_lo"
        for pin, direction in directions.get(master, {}).items():
            net = net_of.get((name, pin))
            if direction == "INPUT":
                checked_inputs += 1
                if net != tie_net:
                    off_tie.append(f"{name}/{pin} on {net or 'no net'}")
            elif direction == "OUTPUT" and kind != "tielo":
                if net and len(nets[net]) > 1:
                    loaded.append(f"{name}/{pin} drives {net} ({len(nets[net]) - 1} pins)")
                else:
                    open_outputs += 1
    for group, members in sorted(groups.items()):
        tie_net = f"spare_g{group}_lo"
        pins = nets.get(tie_net, [])
        own = {(name, pin) for name in members for pin, direction in
               directions.get(components[name][0], {}).items() if direction == "INPUT"}
        if (f"spare_g{group}_tielo", "L") not in pins:
            off_tie.append(f"{tie_net} is not driven by spare_g{group}_tielo/L")
        other = [f"{comp}/{pin}" for comp, pin in pins if (comp, pin) != (f"spare_g{group}_tielo", "L")
                 and (comp, pin) not in own]
        if other:
            loaded.append(f"spare_g{group}_tielo/L drives {len(other)} pins off its group{few(other, 3)}")
    none = "no spare cells in the DEF; " if not spares else ""
    in_use = f"; {len(apart)} spares in use left out" if apart else ""
    report.item(stage, "tie inputs", bool(spares) and not off_tie,
                f"{none}{checked_inputs} spare inputs, {len(off_tie)} off their group's tie net{few(off_tie, 4)}"
                f"{in_use}")
    report.item(stage, "open outputs", bool(spares) and not loaded,
                f"{none}{open_outputs} spare outputs open, {len(loaded)} loaded{few(loaded, 4)}{in_use}")

    # Keep the flops off the scan chains and the clock nets
    chain = chain_nets(design, spares, directions, net_of)
    flops = [name for name, (_, kind, _) in spares.items() if kind == "sdf"]
    on_chain = [f"{name}/{pin} on {net_of[(name, pin)]}" for name in sorted(flops) for pin in ("SI", "QN")
                if name not in apart and net_of.get((name, pin)) in chain]
    flops_apart = sum(1 for name in flops if name in apart)
    in_use = f"; {flops_apart} in use left out" if flops_apart else ""
    scan_inputs = sum(1 for net in chain for comp, pin in nets[net] if comp == "PIN" and pin.startswith("scan_in"))
    scan_flops = sum(1 for net in chain for comp, pin in nets[net] if pin == "SI" and comp not in spares)
    report.item(stage, "scan chains", bool(flops) and bool(chain) and not on_chain,
                f"{none}{len(flops)} spare flip-flops; {len(chain)} chain nets from {scan_inputs} scan inputs "
                f"with {scan_flops} scan flops, "
                f"{len(on_chain)} spare SI or QN on them{few(on_chain, 4)}{in_use}")
    clocked = []
    for name in sorted(set(flops) - apart):
        net = net_of.get((name, "CLK"))
        group = spares[name][0]
        if net is not None and net != f"spare_g{group}_lo":
            clocked.append(f"{name}/CLK on {net} ({design['net_use'].get(net, 'SIGNAL').lower()}, "
                           f"{len(nets[net])} pins)")
    report.item(stage, "clock pins", bool(flops) and not clocked,
                f"{none}{len(flops) - flops_apart - len(clocked)} of {len(flops) - flops_apart} spare CLK pins on "
                f"their tie net, {len(clocked)} on another net{few(clocked, 4)}{in_use}")

    # Keep the spares out of the keep-out and the macro halos
    halo = round(args.halo * units)
    inside, in_halo = [], []
    least_macro = least_keepout = math.inf
    for name in spares:
        box = box_of(design, sizes, name)
        for rect in facts["keepout"]:
            clearance = gap(box, rect)
            least_keepout = min(least_keepout, clearance)
            if box[0] < rect[2] and box[2] > rect[0] and box[1] < rect[3] and box[3] > rect[1]:
                inside.append(name)
                break
        for macro, rect in facts["macros"].items():
            clearance = gap(box, rect)
            least_macro = min(least_macro, clearance)
            if clearance < halo:
                in_halo.append(f"{name} {clearance / units:.2f} um from {macro}")
    def clear(distance):
        return "-" if distance == math.inf else f"{distance / units:.2f} um"

    routing = len(facts["routing_blocks"])
    placement = len(facts["keepout"]) - routing
    report.item(stage, "keep-out and halo", bool(spares) and routing > 0 and placement > 0 and not inside
                and not in_halo,
                f"{none}{len(inside)} spares in the keep-out{few(inside, 3)}, {len(in_halo)} within {args.halo:.1f} "
                f"um of a macro{few(in_halo, 3)}; least clearance {clear(least_macro)} to a macro, "
                f"{clear(least_keepout)} to the keep-out ({routing} routing blockages on M1 to M7, "
                f"{placement} hard placement blockage)")

    # Figures of the field
    area = Counter()
    count = Counter()
    for name, kind in facts["kind"].items():
        width, height = sizes[components[name][0]]
        area[kind] += width * height
        count[kind] += 1
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    used = area["logic"] + area["tap"] + area["macro"]
    report.say(f"spares {stage}: {len(groups)} groups ({full_groups} full, {channel_groups} channel), "
               f"{len(spares)} spare cells, {len(flops)} flip-flops, {area['spare']:.1f} um2; "
               f"{100 * area['spare'] / max(area['logic'], 1e-9):.2f}% of the logic cells' area "
               f"({area['logic']:.1f} um2) and {100 * count['spare'] / max(count['logic'], 1):.2f}% of their "
               f"count ({count['logic']})")
    report.say(f"spares {stage}: utilization {100 * (used + area['spare']) / core_area:.2f}% with the spares, "
               f"{100 * used / core_area:.2f}% without (cells, {count['tap']} taps and {count['macro']} macros "
               f"over the core {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um, "
               f"{facts['core_source']}; {count['fill']} fill and decap cells, {area['fill']:.1f} um2, "
               f"left out)")
    return spares


def compare_stages(report, placed, routed, placed_spares, routed_spares):
    """Item 6: the spares of the routed DEF against those of the placed one"""
    changed = []
    for name in sorted(set(placed_spares) & set(routed_spares)):
        before = placed["components"][name]
        after = routed["components"][name]
        if before[0] != after[0]:
            changed.append(f"{name} {before[0]} -> {after[0]}")
        if before[2:4] != after[2:4]:
            units = placed["units"]
            changed.append(f"{name} ({before[2] / units:.3f}, {before[3] / units:.3f}) -> "
                           f"({after[2] / units:.3f}, {after[3] / units:.3f})")
        if before[4] != after[4]:
            changed.append(f"{name} {before[4]} -> {after[4]}")
    placed_named = {name for name in placed["components"] if name.startswith("spare_")}
    routed_named = {name for name in routed["components"] if name.startswith("spare_")}
    only_placed = sorted(placed_named - routed_named)
    only_routed = sorted(routed_named - placed_named)
    report.item("", "place and master", bool(placed_named) and not changed and not only_placed and not only_routed,
                f"{len(placed_named & routed_named)} spares in both DEFs, {len(changed)} changes{few(changed, 4)}, "
                f"{len(only_placed)} only in the placed DEF{few(only_placed, 3)}, {len(only_routed)} only in the "
                f"routed DEF{few(only_routed, 3)}")


# List of used spares of a change by metal alone
USED_COLUMNS = ["instance", "master", "role", "connections"]
TIE_NET = re.compile(r"spare_g\d{3}_lo$")


def read_used(path):
    """Rows of a list of used spares by instance, and the lines not understood"""
    with open(path) as handle:
        lines = handle.read().splitlines()
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    if not lines or lines[0] != ",".join(USED_COLUMNS):
        raise ValueError(f"{path} does not start with the header {','.join(USED_COLUMNS)}")
    used, unparsed = {}, []
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split(",")
        text = line[:60]
        if len(fields) != len(USED_COLUMNS) or fields[0] in used or not fields[2].strip():
            unparsed.append(text)
            continue
        pins = {}
        for pair in fields[3].split(";"):
            pin, equals, net = (word.strip() for word in pair.partition("="))
            if not equals or not pin or pin in pins:
                pins = None
                break
            pins[pin] = net
        if not pins:
            unparsed.append(text)
            continue
        used[fields[0]] = {"master": fields[1], "role": fields[2].strip(), "pins": pins}
    return used, unparsed


def signal_pins(directions, master):
    return {pin: direction for pin, direction in directions.get(master, {}).items()
            if direction in ("INPUT", "OUTPUT")}


def is_tied(design, directions, net_of, name, group):
    """Whether every input is on the group's tie net and every output open, as placed"""
    master = design["components"][name][0]
    for pin, direction in signal_pins(directions, master).items():
        net = net_of.get((name, pin))
        if direction == "INPUT" and net != f"spare_g{group}_lo":
            return False
        if direction == "OUTPUT" and not name.endswith("_tielo") and net and len(design["nets"][net]) > 1:
            return False
    return True


def off_base(design, base, directions, spares):
    """Spares with a pin on another net than in the base DEF, with the pins that moved"""
    net_of, base_net_of = net_index(design), net_index(base)
    moved = {}
    for name in sorted(spares):
        if name not in base["components"]:
            continue
        pins = [f"{name}/{pin} on {net_of.get((name, pin)) or 'no net'}, was "
                f"{base_net_of.get((name, pin)) or 'no net'}"
                for pin in signal_pins(directions, design["components"][name][0])
                if net_of.get((name, pin)) != base_net_of.get((name, pin))]
        if pins:
            moved[name] = pins
    return moved


def judge_listed(report, design, directions, spares, used, unparsed):
    """Each listed spare on exactly its listed nets, in use and driving a load"""
    components = design["components"]
    nets = design["nets"]
    net_of = net_index(design)
    faults, faulty, masters, left_on_tie = [], set(), Counter(), 0

    def fault(name, text):
        faults.append(f"{name}{text}")
        faulty.add(name)

    for name, row in used.items():
        if name not in components:
            fault(name, " is not in the DEF")
            continue
        if name not in spares:
            fault(name, " is no spare of the convention")
            continue
        group = spares[name][0]
        master = components[name][0]
        masters[master.split("_")[0]] += 1
        if master != row["master"]:
            fault(name, f" is {master}, listed as {row['master']}")
            continue
        pins = signal_pins(directions, master)
        if set(row["pins"]) != set(pins):
            fault(name, f" lists pins {' '.join(sorted(row['pins']))}, the cell has {' '.join(sorted(pins))}")
            continue
        if is_tied(design, directions, net_of, name, group):
            fault(name, f" is still tied, listed as {';'.join(f'{p}={n}' for p, n in row['pins'].items())}")
            continue
        tie_net = f"spare_g{group}_lo"
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        if inputs and all(net_of.get((name, pin)) == tie_net for pin in inputs):
            fault(name, f" has every input on {tie_net}")
        for pin, direction in pins.items():
            net = net_of.get((name, pin))
            if not row["pins"][pin]:
                fault(name, f"/{pin} listed open")
                continue
            if net != row["pins"][pin]:
                fault(name, f"/{pin} on {net or 'no net'}, listed on {row['pins'][pin]}")
                continue
            if direction == "INPUT":
                left_on_tie += net == tie_net
                continue
            others = [(comp, other) for comp, other in nets[net] if (comp, other) != (name, pin)]
            drivers = [f"{comp}/{other}" for comp, other in others if comp != "PIN" and
                       directions.get(components.get(comp, ("",))[0], {}).get(other) == "OUTPUT"]
            if not others:
                fault(name, f"/{pin} drives {net} with no load")
            elif drivers:
                fault(name, f"/{pin} shares {net} with {', '.join(drivers[:2])}")
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    report.item("", "listed spares", not faults and not unparsed,
                f"{len(used)} listed ({kinds or 'none'}), {len(used) - len(faulty)} connected as listed, "
                f"{left_on_tie} inputs on the tie net as listed; {len(unparsed)} lines not understood"
                f"{few(unparsed, 2)}, {len(faults)} faults{few(faults, 4)}")


def judge_unlisted(report, spares, used, moved):
    """Every spare off the list keeps its connections of the base"""
    unlisted = [name for name in sorted(moved) if name not in used]
    pins = [pin for name in unlisted for pin in moved[name]]
    report.item("", "unlisted spares", not unlisted,
                f"{len(set(spares) - set(used))} spares not listed, {len(unlisted)} of them off their connections "
                f"in the base DEF{few(pins, 4)}")


def judge_frozen(report, design, base):
    """Master, place and orientation of every component against the base DEF"""
    now, before = design["components"], base["components"]
    units = design["units"]
    moved, turned, resized = [], [], []
    common = sorted(set(now) & set(before))
    for name in common:
        master, _, x, y, orient = now[name]
        base_master, _, base_x, base_y, base_orient = before[name]
        if master != base_master:
            resized.append(f"{name} {base_master} -> {master}")
        if (x, y) != (base_x, base_y):
            moved.append(f"{name} ({base_x / units:.3f}, {base_y / units:.3f}) -> ({x / units:.3f}, {y / units:.3f})")
        if orient != base_orient:
            turned.append(f"{name} {base_orient} -> {orient}")
    added = sorted(set(now) - set(before))
    removed = sorted(set(before) - set(now))
    faults = moved + turned + resized + [f"{name} added" for name in added] + [f"{name} removed" for name in removed]
    report.say(f"spares: {len(common)} cells compared with the base DEF {base['path']}, fill, taps and macros "
               f"included")
    report.item("", "frozen cells", bool(common) and not faults,
                f"{len(common)} cells compared, moved {len(moved)}, turned {len(turned)}, resized {len(resized)}, "
                f"added {len(added)}, removed {len(removed)}{few(faults, 4)}")


def field_left(report, design, sizes, classes, args, spares, in_use):
    """Reach of each kind from the groups that still have a cell of it unused"""
    units = design["units"]
    facts = layout_facts(design, sizes, classes)
    started = time.time()
    members = defaultdict(list)
    left = defaultdict(set)
    total, unused = Counter(), Counter()
    for name, (group, kind, _) in spares.items():
        members[group].append(name)
        if kind in KINDS:
            total[kind] += 1
            if name not in in_use:
                unused[kind] += 1
                left[kind].add(group)
    complete = set.intersection(*(left[kind] for kind in KINDS)) if all(left[kind] for kind in KINDS) else set()
    rows = [(kind, left[kind]) for kind in KINDS] + [("complete group", complete), ("whole field", set(members))]

    # Measure each set of groups once
    logic = []
    for name, kind in facts["kind"].items():
        if kind == "logic":
            x, y = center(box_of(design, sizes, name))
            logic.append((name, x, y, region_of(x / units, y / units)))
    fields = {}
    for _, groups in rows:
        key = frozenset(groups)
        if key in fields:
            continue
        sources = [(int(group), center(box_of(design, sizes, name))) for group in key for name in members[group]]
        field = reach_field(design, sizes, facts, sources, args.raster)
        step_um = field["step"] / units
        worst, over = {}, Counter()
        for name, x, y, region in logic:
            steps = field["distance"][field["cell"](x, y)]
            reach = steps * step_um if steps >= 0 else math.inf
            for place in (region, "all"):
                if place not in worst or reach > worst[place][0]:
                    worst[place] = (reach, name, x / units, y / units)
                over[place] += reach > args.reach
        fields[key] = (worst, over)

    # Print the worst reach by kind and region
    whole = fields[frozenset(members)][0]
    places = [region for region, _ in REGIONS] + ["all"]
    report.say(f"spares field: reach from a logic cell to the nearest group with a kind left, after "
               f"{len(in_use)} spares taken into use{few(sorted(in_use), 4)}; worst in um by region, "
               f"limit {args.reach:.1f} um, {len(fields)} fields in {time.time() - started:.1f} s")
    widths = [max(len(place), 7) for place in places]
    report.say(f"  {'kind':<14} {'groups':>6} {'left':>9} " + " ".join(f"{place:>{width}}" for place, width
                                                                     in zip(places, widths)))
    beyond = []
    for kind, groups in rows:
        worst, over = fields[frozenset(groups)]
        cells = f"{unused[kind]}/{total[kind]}" if kind in KINDS else "-"
        report.say(f"  {kind:<14} {len(groups):>6} {cells:>9} " + " ".join(
            f"{worst[place][0] if place in worst else 0:>{width}.2f}" for place, width in zip(places, widths)))
        for region, _ in REGIONS:
            if kind != "whole field" and region in worst and worst[region][0] > args.reach:
                beyond.append((kind, region, worst[region], over[region], whole.get(region, (0,))[0]))
    for kind, region, (reach, name, x, y), count, before in beyond:
        report.say(f"spares field: {kind} beyond {args.reach:.1f} um in the {region}: {reach:.2f} um at {name} "
                   f"({x:.2f}, {y:.2f}), {count} cells beyond, {before:.2f} um with the whole field")
    if beyond:
        report.say(f"spares field: {len(beyond)} pairs of kind and region beyond {args.reach:.1f} um; this is the "
                   f"state of the field left for later changes, and no item of this change fails on it")
    else:
        report.say(f"spares field: every kind within {args.reach:.1f} um in every region; this is a report of "
                   f"the field left for later changes, not an item")


# Spare list of the hand-off
LIST_COLUMNS = ["instance", "master", "group", "kind", "x_um", "y_um", "orientation", "input_net", "tie_low",
                "tie_high"]
MARK_COLUMNS = ["role", "connections"]


def list_rows(design, directions, used=None):
    """One row for each spare: place, the net of its inputs, the cell that drives it and the group's tie-high.
    With a list of used spares, a spare in use keeps only its tie net there and gains its role and pins."""
    spares, strange = spares_of(design)
    components = design["components"]
    net_of = net_index(design)
    units = design["units"]
    rows = {}
    for name in sorted(spares) + sorted(strange):
        master, _, x, y, orient = components[name]
        group, kind, _ = spares.get(name, ("-", "-", None))
        pins = directions.get(master, {})
        inputs = sorted({net_of.get((name, pin), "open") for pin, direction in pins.items() if direction == "INPUT"})
        drivers = sorted({comp for net in inputs for comp, pin in design["nets"].get(net, [])
                          if directions.get(components.get(comp, ("",))[0], {}).get(pin) == "OUTPUT"})
        tie_high = f"spare_g{group}_tiehi"
        role = used[name]["role"] if used and name in used else "-"
        pins = "-"
        if used is not None and name in spares and not is_tied(design, directions, net_of, name, group):
            inputs = [net for net in inputs if net == f"spare_g{group}_lo"]
            drivers = [f"spare_g{group}_tielo"] if inputs else []
            pins = ";".join(f"{pin}={net_of.get((name, pin), 'open')}" for pin in signal_pins(directions, master))
        rows[name] = [name, master, group, kind, "-" if x is None else f"{x / units:.3f}",
                      "-" if y is None else f"{y / units:.3f}", orient or "-", "|".join(inputs) or "-",
                      "|".join(drivers) or "-", tie_high if tie_high in components else "-"]
        if used is not None:
            rows[name] += [role, pins]
    return rows


def write_list(report, design, directions, path, used=None, used_path=None):
    rows = list_rows(design, directions, used)
    marked = f" with the used spares of {os.path.abspath(used_path)}" if used is not None else ""
    with open(path, "w") as handle:
        handle.write(f"# Spare cells of {design.get('name', 'the design')}, generated by tests/check_spares.py "
                     f"--write-list from {os.path.abspath(design['path'])}{marked}\n")
        handle.write(",".join(LIST_COLUMNS + (MARK_COLUMNS if used is not None else [])) + "\n")
        for row in rows.values():
            handle.write(",".join(row) + "\n")
    groups = {row[2] for row in rows.values()}
    if used is not None:
        report.say(f"spares: marked {sum(1 for row in rows.values() if row[-1] != '-')} spares in use, "
                   f"{sum(1 for row in rows.values() if row[-2] != '-')} with a role")
    report.say(f"spares: wrote {len(rows)} spare cells of {len(groups)} groups to {path}")
    report.item("", "spare list written", bool(rows), f"{len(rows)} rows" if rows else "no spare cells in the DEF")


def check_list(report, design, directions, path, used=None):
    expected = list_rows(design, directions, used)
    columns = LIST_COLUMNS + (MARK_COLUMNS if used is not None else [])
    listed, unparsed = {}, []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report.item("", "spare list", False, f"no readable list: {error}")
        return
    header_ok = len(lines) > 1 and lines[0].startswith("# ") and "generated by" in lines[0] and \
        lines[1] == ",".join(columns)
    for line in lines[2:]:
        fields = line.split(",")
        if len(fields) != len(columns) or fields[0] in listed:
            unparsed.append(line[:60])
            continue
        listed[fields[0]] = fields
    missing = sorted(set(expected) - set(listed))
    extra = sorted(set(listed) - set(expected))
    differ = []
    for name in sorted(set(expected) & set(listed)):
        for column, want, have in zip(columns, expected[name], listed[name]):
            if want != have:
                differ.append(f"{name} {column} {have} in the list, {want} in the DEF")
    report.say(f"spares: list {path}, {len(listed)} rows; DEF {design['path']}, {len(expected)} spare cells")

    # Hold the roles to the spares in use
    marks = ""
    unmarked = unused = []
    if used is not None:
        unmarked = sorted(name for name, row in expected.items() if row[-1] != "-" and row[-2] == "-")
        unused = sorted(name for name in used if name not in expected or expected[name][-1] == "-")
        marks = (f", {sum(1 for row in expected.values() if row[-1] != '-')} spares in use, "
                 f"{len(unmarked)} without a role{few(unmarked, 3)}, {len(unused)} roles of spares not in use "
                 f"or not in the DEF{few(unused, 3)}")
    report.item("", "spare list", header_ok and bool(expected) and not unparsed and not missing and not extra
                and not differ and not unmarked and not unused,
                f"header {'as written' if header_ok else 'missing or changed'}, {len(unparsed)} lines not "
                f"understood{few(unparsed, 2)}, {len(missing)} spares of the DEF missing{few(missing, 3)}, "
                f"{len(extra)} rows not in the DEF{few(extra, 3)}, {len(differ)} differences{few(differ, 3)}"
                f"{marks}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", help="placed DEF of the variant")
    parser.add_argument("--routed", help="routed DEF, or the changed one with --base; without it place and master "
                                         "are not judged")
    parser.add_argument("--cell-lef", nargs="+", default=CELL_LEFS)
    parser.add_argument("--macro-lef", nargs="+", default=MACRO_LEFS)
    parser.add_argument("--reach", type=float, default=35.0, help="longest wire to a complete group, um")
    parser.add_argument("--halo", type=float, default=2.0, help="clearance around each macro, um")
    parser.add_argument("--raster", type=float, default=0.54, help="raster step of the reach, um")
    parser.add_argument("--write-list", metavar="FILE", help="write the spare list of the DEF and stop")
    parser.add_argument("--check-list", metavar="FILE", help="check a spare list against the DEF and stop")
    parser.add_argument("--base", metavar="DEF", help="routed DEF of the base, for a layout changed by metal alone")
    parser.add_argument("--used", metavar="LIST", help="list of the spares in use in the changed layout")
    parser.add_argument("--report", metavar="FILE", help="also write every line to FILE")
    args = parser.parse_args()
    report = Report()
    begun = time.time()

    # Read the libraries and layouts
    try:
        sizes, classes, directions = read_lefs(args.cell_lef + args.macro_lef)
        report.say(f"spares: {len(sizes)} cells and macros from {len(args.cell_lef) + len(args.macro_lef)} LEF files")
        listing = args.write_list or args.check_list
        changing = bool(args.base) and not listing
        if args.base and (listing or not args.used or not args.routed or args.placed):
            raise OSError("a changed layout takes --routed, --base and --used, and no --placed or list option")
        if args.used and not (listing or changing):
            raise OSError("--used goes with --base, --write-list or --check-list")
        used, unparsed = None, []
        if args.used:
            used, unparsed = read_used(args.used)
            report.say(f"spares: {len(used)} used spares listed in {args.used}, {len(unparsed)} lines not understood")
            if listing and unparsed:
                raise ValueError(f"{args.used} has lines not understood{few(unparsed, 2)}")
        if changing:
            paths = [("changed", args.routed), ("base", args.base)]
        elif listing:
            paths = [("routed" if args.routed else "placed", args.routed or args.placed)]
        else:
            paths = [(stage, path) for stage, path in (("placed", args.placed), ("routed", args.routed)) if path]
        if not paths or not paths[0][1] or (not listing and not changing and not args.placed):
            raise OSError("no DEF given (--placed, and --routed for a routed layout)")
        designs = {}
        for stage, path in paths:
            started = time.time()
            report.say(f"spares: reading the {stage} DEF {path}")
            designs[stage] = read_def(path)
            report.say(f"spares: read {len(designs[stage]['components'])} components and "
                       f"{len(designs[stage]['nets'])} nets in {time.time() - started:.1f} s")
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.say(f"spares: cannot run: {error}")
        report.say("FAIL")
        report.write(args.report)
        return 1

    if args.write_list:
        write_list(report, designs[paths[0][0]], directions, args.write_list, used, args.used)
    elif args.check_list:
        check_list(report, designs[paths[0][0]], directions, args.check_list, used)
    elif changing:
        design, base = designs["changed"], designs["base"]
        spares, _ = spares_of(design)
        moved = off_base(design, base, directions, spares)
        in_use = (set(used) & set(spares)) | set(moved)
        judge_layout(report, "changed", design, sizes, classes, directions, args, apart=in_use)
        judge_listed(report, design, directions, spares, used, unparsed)
        judge_unlisted(report, spares, used, moved)
        judge_frozen(report, design, base)
        if "changed read" in report.failed:
            report.say("spares field: not measured, the changed DEF was not read whole")
        else:
            field_left(report, design, sizes, classes, args, spares, in_use)
        report.say(f"spares: changed layout checked in {time.time() - begun:.1f} s")
    else:
        found = {stage: judge_layout(report, stage, design, sizes, classes, directions, args)
                 for stage, design in designs.items()}
        if "routed" in designs:
            compare_stages(report, designs["placed"], designs["routed"], found["placed"], found["routed"])
        else:
            report.skip("", "place and master", "not judged, no routed DEF given")

    # Verdict
    if report.failed:
        report.say(f"spares: {len(report.failed)} items failed: {', '.join(report.failed)}")
        report.say("FAIL")
    else:
        if not listing and not changing and "routed" not in designs:
            report.say("spares: every item passed on the placed DEF; place and master not judged, "
                       "no routed DEF given")
        report.say("PASS")
    report.write(args.report)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
