#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import defaultdict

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
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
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
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    numbers = list(map(int, re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))))
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    design["rows"] = []
    for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        design["rows"].append(tuple(map(int, m.groups())))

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
    for s in re.findall(r"^\s*- (LAYER \S+|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                        text, re.M):
        design["blockages"].append((s[0].replace("LAYER ", ""), tuple(map(int, s[1:]))))

    design["special"] = []
    for s in statements(text, "SPECIALNETS"):
        net = s.split(None, 2)[1]
        for m in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)((?: \+ \S+ \S+)*) \( (-?\d+) (-?\d+) \)"
                             r"(?: \( (\S+) (\S+) \))?", s):
            layer, width = m.group(1), int(m.group(2))
            x1, y1 = int(m.group(4)), int(m.group(5))
            if m.group(6) is None:
                continue
            x2 = x1 if m.group(6) == "*" else int(m.group(6))
            y2 = y1 if m.group(7) == "*" else int(m.group(7))
            half = width // 2
            box = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                   max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
            design["special"].append((net, layer, box))

    design["nets"] = {}
    design["wires"] = []
    for s in statements(text, "NETS"):
        name = s.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", s.split("+")[0])
        for m in re.finditer(r"(?:ROUTED|NEW) (M\d+)", s):
            design["wires"].append((name, m.group(1)))
    return design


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
    args = parser.parse_args()

    # Read settings, libraries and layout
    settings = read_settings(args.config)
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, f) for f in ("fakeram7_256x256.lef", "fakeram_256x64.lef")]
    sizes, directions = read_lefs(lefs)
    print(f"check reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    units = design["units"]
    die = design["die"]
    print(f"check read {len(design['components'])} components, {len(design['nets'])} nets", flush=True)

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
    unplaced = [n for n, c in design["components"].items() if c[1] is None]
    report("all placed", not unplaced, f"{len(unplaced)} unplaced components")
    area = 0.0
    for master, *_ in design["components"].values():
        if not PHYSICAL_ONLY.match(master):
            width, height = sizes[master]
            area += width * height
    utilization = 100.0 * area / (core_width * core_height)
    report("utilization", abs(utilization - 53.0) <= args.tolerance,
           f"{utilization:.1f}% of the core (53 +/- {args.tolerance:.1f})")

    # Keep the sensor corner free of cells and of M1 to M7
    size = round(float(settings.get("PME_KEEPOUT_SIZE", "40")) * units)
    keepout = (die[2] - size, die[3] - size, die[2], die[3])
    inside = [n for n, c in design["components"].items()
              if c[1] is not None and overlaps(component_box(design, sizes, n), keepout)]
    report("keep-out cells", not inside, f"{len(inside)} cells in the keep-out {inside[:3]}")
    shapes = [s for s in design["special"] if s[1] in SIGNAL_LAYERS and overlaps(s[2], keepout)]
    report("keep-out supply", not shapes, f"{len(shapes)} grid shapes on M1 to M7 in the keep-out")
    covered = {layer for layer, box in design["blockages"]
               if box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
    missing = (SIGNAL_LAYERS | {"PLACEMENT"}) - covered
    report("keep-out blockages", not missing, f"missing {sorted(missing)}" if missing else "placement and M1 to M7")

    # Keep signal wires on M1 to M7
    high = [w for w in design["wires"] if w[1] not in SIGNAL_LAYERS]
    report("signal layers", not high, f"{len(high)} signal wires above M7")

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
    scan_flops = {n for n, m in master_of.items() if m.startswith("SDFH")}
    plain = sorted(n for n, m in master_of.items() if re.match(r"(DFF|DHL)", m))
    report("full scan", scan_flops == chained and len(plain) == 4 and all(SYNC_STAGE.match(n) for n in plain),
           f"{len(chained)} of {len(scan_flops)} scan flops chained, {len(plain)} plain flops")

    print("PASS" if not failures else f"FAIL ({', '.join(failures)})", flush=True)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
