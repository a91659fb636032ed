#!/usr/bin/env python3
# Functional ECO cones

import argparse
import gzip
import hashlib
import math
import re
import sys
from collections import defaultdict

import numpy as np

WIDTH = 16384
GROUP_BIAS = [0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.1, 0.9, 0.05, 0.95, 0.02, 0.98, 0.01, 0.99]
MASK = (1 << WIDTH) - 1
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_PORTS = re.compile(r"^scan_out")


def progress(text):
    print(f"cones: {text}", flush=True)


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth > 0:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    cell = {"pins": {}, "kind": "logic"}
    if re.search(r"\n\s*(ff|ff_bank)\s*\(", body):
        cell["kind"] = "flop"
    if re.search(r"\n\s*latch\s*\(", body):
        cell["kind"] = "latch"
    if "clock_gating_integrated_cell" in body:
        cell["kind"] = "gate"
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        depth = 1
        position = match.end()
        while depth > 0:
            next_open = body.find("{", position)
            next_close = body.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        text = body[match.end():position]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", text)
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", text)
        clock = re.search(r"\n\s*clock\s*:\s*true", text)
        cell["pins"][pin] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
            "clock": bool(clock),
        }
    return cell


# Verilog netlists
class Netlist:
    def __init__(self, path, cells, macros):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path, cells, macros)

    def read(self, path, cells, macros):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header_end = text.find(";", text.find("module")) + 1
        self.header = text[text.find("module"):header_end] + "\n"
        self.buses = set()
        text = re.sub(r"//[^\n]*", "", text)
        statements = re.split(r";(?=\s)", text)
        for statement in statements:
            body = statement.strip()
            if not body:
                continue
            head = body.split(None, 1)[0]
            if head in ("module", "endmodule", "wire"):
                continue
            if head in ("input", "output"):
                self.declare(head, body)
                self.header += "  " + " ".join(body.split()) + ";\n"
                continue
            if head == "assign":
                raise SystemExit(f"cones: {path} has an assign statement: {body[:80]}")
            match = re.match(r"([A-Za-z0-9_]+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", body, re.S)
            if not match:
                raise SystemExit(f"cones: {path}: can't read '{body[:120]}'")
            master, name, pins = match.groups()
            name = name[1:] if name.startswith("\\") else name
            if PHYSICAL.match(master):
                continue
            connections = {}
            for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        bit = bit[1:] if bit.startswith("\\") else bit
                        connections[f"{pin}[{index}]"] = bit
                    continue
                if net.startswith("\\"):
                    net = net[1:]
                if net:
                    connections[pin] = net
            if master not in cells and master not in macros:
                raise SystemExit(f"cones: {path}: no library cell {master}")
            self.insts[name] = (master, connections)
        for name, (master, connections) in self.insts.items():
            pins = cells[master]["pins"]
            for pin, net in connections.items():
                direction = pins[pin]["direction"] if pin in pins else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def declare(self, kind, body):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", body, re.S)
        names = [n.strip() for n in match.group(5).split(",") if n.strip()]
        for name in names:
            name = name[1:] if name.startswith("\\") else name
            if match.group(2):
                self.buses.add(name)
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)


def macro_pins(lef_paths):
    macros = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = {"direction": direction.group(1).lower() if direction else "input",
                                      "function": None, "clock": pin.group(1) == "clk"}
            macros[match.group(1)] = {"pins": pins, "kind": "macro"}
    return macros


# Random patterns shared by both netlists through the leaf's key
def leaf_value(key, cache={}):
    if key not in cache:
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        generator = np.random.default_rng(seed)
        group = WIDTH // len(GROUP_BIAS)
        bits = np.concatenate([generator.random(group) < bias for bias in GROUP_BIAS])
        cache[key] = int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")
    return cache[key]


def compile_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    return compile(text, expression, "eval")


class Evaluator:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.values = {}
        self.compiled = {}

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in self.constants:
                return self.constants[net]
            if net == "1'b0":
                return 0
            if net == "1'b1":
                return MASK
            return leaf_value("port:" + net)
        name, pin = driver
        master, _ = self.netlist.insts[name]
        kind = self.cells[master]["kind"] if master in self.cells else "macro"
        if kind in ("flop", "latch"):
            value = leaf_value("state:" + name)
            return (~value) & MASK if pin.startswith("QN") else value
        if kind == "macro":
            return leaf_value(f"macro:{name}.{pin}")
        if kind == "gate":
            return None
        return "logic"

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf != "logic":
                self.values[current] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.insts[name]
            pins = self.cells[master]["pins"]
            missing = [connections.get(p) for p in pins if pins[p]["direction"] == "input"
                       and connections.get(p) is not None and connections.get(p) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = pins[pin]["function"]
            if function is None:
                raise SystemExit(f"cones: {master}.{pin} has no function")
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function)
            scope = {"MASK": MASK}
            for input_pin, info in pins.items():
                if info["direction"] == "input":
                    input_net = connections.get(input_pin)
                    scope[input_pin] = self.values[input_net] if input_net is not None else 0
            self.values[current] = eval(self.compiled[key], scope) & MASK
            stack.pop()
        return self.values[net]


# Nets that a new register or clock gate reaches through logic
def reaches_new(netlist, cells, existing):
    reached = set()
    pending = []
    for name, (master, connections) in netlist.insts.items():
        if name in existing or cells[master]["kind"] not in ("flop", "latch", "gate"):
            continue
        for pin, net in connections.items():
            if cells[master]["pins"].get(pin, {}).get("direction") == "output":
                pending.append(net)
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, connections = netlist.insts[name]
            if cells[master]["kind"] != "logic":
                continue
            for output_pin, info in cells[master]["pins"].items():
                if info["direction"] == "output" and output_pin in connections:
                    pending.append(connections[output_pin])
    return reached


# Structure of a net's cone, with leaves named as the patterns name them
class Structure:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.hashes = {}

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "port:" + net
        name, pin = driver
        master = self.netlist.insts[name][0]
        kind = self.cells[master]["kind"]
        if kind in ("flop", "latch", "macro", "gate"):
            return f"{kind}:{name}.{pin}"
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.hashes[current] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.insts[name]
            pins = self.cells[master]["pins"]
            inputs = sorted(p for p in pins if pins[p]["direction"] == "input" and p in connections)
            missing = [connections[p] for p in inputs if connections[p] not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            function = re.sub(r"x[0-9p]+(_ASAP7_75t_[A-Z]+)?$", "", master)
            text = function + "." + pin + "(" + ",".join(p + "=" + self.hashes[connections[p]] for p in inputs) + ")"
            self.hashes[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]


# Compare points: data pins of registers, clock gates and macros, and outputs
def compare_points(netlist, cells):
    points = {}
    for name, (master, connections) in netlist.insts.items():
        kind = cells[master]["kind"] if master in cells else "macro"
        outputs = [net for pin, net in connections.items()
                   if cells[master]["pins"].get(pin, {}).get("direction") == "output"]
        if kind in ("flop", "gate") and not any(netlist.loads.get(net) or net in netlist.outputs for net in outputs):
            continue
        if kind == "flop":
            for pin in ("D", "SETN", "RESETN"):
                if pin in connections:
                    points[f"{name}/{pin}"] = connections[pin]
        elif kind == "gate":
            points[f"{name}/ENA"] = connections.get("ENA")
        elif kind == "macro":
            for pin, net in connections.items():
                if pin != "clk" and netlist.driver.get(net, ("", ""))[0] != name:
                    points[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        if not SCAN_PORTS.match(port):
            points[f"port/{port}"] = port
    return points


def clock_source(netlist, cells, net):
    parity = 0
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return f"port:{net}", parity
        name, pin = driver
        master, connections = netlist.insts[name]
        kind = cells[master]["kind"] if master in cells else "macro"
        if kind == "gate":
            return f"gate:{name}", parity
        if re.match(r"^(BUF|HB)", master):
            net = connections["A"]
        elif re.match(r"^(INV|CKINV)", master):
            net = connections["A"]
            parity ^= 1
        else:
            return f"cell:{name}", parity
    return "unknown", parity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--copy", action="append", default=[],
                        help="compare points whose cones are copied even if they compare equal")
    parser.add_argument("--copy-file", help="file of such points, one a line")
    parser.add_argument("--reuse", action="store_true",
                        help="end cones on routed nets with the same patterns (fewer cells, needs the check)")
    parser.add_argument("--netlist", help="write the routed netlist with the edits, for the equivalence check")
    args = parser.parse_args()

    if args.copy_file:
        with open(args.copy_file) as handle:
            args.copy += [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    progress(f"reading {len(args.lib)} libraries")
    cells = read_liberty(args.lib)
    macros = macro_pins(args.lef)
    cells.update({name: {"pins": info["pins"], "kind": "macro"} for name, info in macros.items()})
    for master, info in cells.items():
        if info["kind"] == "logic" and re.match(r"^(DLL|DHL)", master):
            info["kind"] = "latch"
    progress("reading netlists")
    old = Netlist(args.old_synth, cells, macros)
    new = Netlist(args.new_synth, cells, macros)
    routed = Netlist(args.routed, cells, macros)
    progress(f"cells: 1.0 synthesis {len(old.insts)}, new synthesis {len(new.insts)}, "
             f"routed {sum(1 for m, _ in routed.insts.values() if not PHYSICAL.match(m))}")

    # Hold scan off, as in functional mode
    constants = {"scan_en": 0}
    old_values = Evaluator(old, cells, constants)
    new_values = Evaluator(new, cells, constants)
    routed_values = Evaluator(routed, cells, constants)

    # Check the patterns first on the 1.0 netlists, which must agree everywhere
    old_points = compare_points(old, cells)
    routed_points = compare_points(routed, cells)
    mismatches = 0
    for point, net in old_points.items():
        if point not in routed_points:
            progress(f"1.0 point {point} is missing in the routed netlist")
            mismatches += 1
            continue
        a = old_values.value(net) if net else None
        b = routed_values.value(routed_points[point]) if routed_points[point] else None
        if a != b:
            progress(f"1.0 point {point} differs between synthesis and the routed netlist")
            mismatches += 1
    if mismatches:
        raise SystemExit(f"cones: FAIL, {mismatches} points of 1.0 differ, the patterns can't be trusted")
    progress(f"1.0 synthesis and routed netlist agree on {len(old_points)} points")

    # Find the points that change
    new_points = compare_points(new, cells)
    # A point changes where its patterns differ or where its cone reads a new
    # register or clock gate. Patterns alone can miss a difference at one address
    # in 2^16, such as a new register's read data, so the support is traced too.
    new_support = reaches_new(new, cells, set(routed.insts))
    changed = []
    added = []
    restructured = 0
    for point, net in sorted(new_points.items()):
        if point not in routed_points:
            added.append(point)
            continue
        a = new_values.value(net) if net else None
        b = routed_values.value(routed_points[point]) if routed_points[point] else None
        if a != b or point in args.copy or (net is not None and net in new_support):
            changed.append(point)
            restructured += a == b
    removed = sorted(set(routed_points) - set(new_points))
    progress(f"points: {len(changed)} changed ({restructured} of them only by reading new registers), "
             f"{len(added)} added, {len(removed)} gone")

    # Clock sources of every sequential cell
    new_sequential = {}
    for name, (master, connections) in new.insts.items():
        kind = cells[master]["kind"]
        if kind in ("flop", "gate", "latch") or kind == "macro":
            clock_pin = "CLK" if "CLK" in connections else ("clk" if "clk" in connections else None)
            if clock_pin:
                new_sequential[name] = clock_source(new, cells, connections[clock_pin])
    clock_changes = []
    for name, source in sorted(new_sequential.items()):
        if name in routed.insts:
            master, connections = routed.insts[name]
            clock_pin = "CLK" if "CLK" in connections else "clk"
            routed_source = clock_source(routed, cells, connections[clock_pin])
            if routed_source != source:
                clock_changes.append((name, source, routed_source))
    for name, source, routed_source in clock_changes:
        progress(f"clock of {name} changes from {routed_source} to {source}")
    if clock_changes:
        raise SystemExit("cones: FAIL, the patch moves clocks of existing cells, which this script does not do")

    # Index the routed nets by pattern, for reuse
    # Nets whose pattern is nearly constant are never reused: a wide compare can
    # look constant under random patterns, so its logic is copied instead.
    locations = read_def_locations(args.def_file)
    by_value = defaultdict(list)
    for net in list(routed.driver) + routed.inputs:
        driver = routed.driver.get(net)
        if driver:
            master = routed.insts[driver[0]][0]
            if PHYSICAL.match(master) or cells[master]["kind"] == "gate":
                continue
            if re.match(r"^(scan_|clknet|clkbuf)", net):
                continue
        value = routed_values.value(net)
        if value is None or not varied(value):
            continue
        by_value[value].append(net)
    progress(f"{len(by_value)} distinct net patterns in the routed netlist")

    # Copy the cones of the changed and added points
    PORTS.update(routed.inputs, routed.outputs)
    edits = Edits(args.prefix, routed)
    mapped = {}
    exact = {}
    copied = []

    def routed_net_for(net, near, reuse=True):
        memo = mapped if reuse else exact
        if net in memo:
            return memo[net]
        mapped_here = memo
        if net == "1'b0" or net == "1'b1":
            return net
        driver = new.driver.get(net)
        value = new_values.value(net)
        if driver is not None:
            name, pin = driver
            master = new.insts[name][0]
            kind = cells[master]["kind"]
            if kind in ("flop", "latch", "macro", "gate"):
                if name in routed.insts:
                    routed_master, routed_connections = routed.insts[name]
                    if pin in routed_connections:
                        mapped_here[net] = routed_connections[pin]
                    else:
                        mapped_here[net] = edits.new_output(name, pin)
                else:
                    mapped_here[net] = edits.net_of(name, pin)
                return mapped_here[net]
        if reuse and value is not None and varied(value) and value in by_value:
            candidates = by_value[value]
            mapped_here[net] = min(candidates, key=lambda c: distance(c, near, routed, locations))
            return mapped_here[net]
        if driver is None:
            if net in routed.inputs:
                mapped_here[net] = net
                return net
            raise SystemExit(f"cones: net {net} has no driver and no match")
        name, pin = driver
        master, connections = new.insts[name]
        copy = edits.copy_cell(name, master)
        copied.append(name)
        for output_pin, info in cells[master]["pins"].items():
            if info["direction"] == "output" and output_pin in connections:
                mapped_here[connections[output_pin]] = edits.new_output(copy, output_pin)
        for input_pin, info in cells[master]["pins"].items():
            if info["direction"] == "input" and input_pin in connections:
                edits.connect(copy, input_pin, routed_net_for(connections[input_pin], near, reuse))
        return mapped_here[net]

    # New sequential cells first, so that cones can end on them
    for name, (master, connections) in new.insts.items():
        if name not in routed.insts and cells[master]["kind"] in ("flop", "gate", "latch", "macro"):
            if not any(new.loads.get(net) or net in new.outputs for pin, net in connections.items()
                       if cells[master]["pins"].get(pin, {}).get("direction") == "output"):
                continue
            if cells[master]["kind"] == "macro":
                raise SystemExit(f"cones: FAIL, the patch adds a macro {name}")
            edits.new_sequential(name, master, connections, cells[master]["pins"])

    for point in changed + added:
        name, pin = point.split("/", 1)
        net = new_points[point]
        near = name if name in routed.insts else None
        source = routed_net_for(net, near, args.reuse and point not in args.copy) if net else None
        if name == "port":
            edits.drive_port(pin, source)
        else:
            edits.connect_existing(name, pin, source)
    for name, _ in edits.sequential:
        master, connections = new.insts[name]
        if True:
            if "SE" in connections and cells[master]["kind"] == "gate":
                edits.test_enables.append(name)

    # Registers that the patch removes
    gone = [name for name, (master, _) in routed.insts.items()
            if cells.get(master, {}).get("kind") in ("flop", "latch") and name not in new.insts
            and not name.startswith("scan_lockup")]
    if gone:
        raise SystemExit(f"cones: FAIL, the patch removes registers ({', '.join(gone[:5])}), "
                         "which this script does not do")

    edits.write(args.edits, new_sequential, routed, cells)
    if args.netlist:
        write_patched(args.netlist, routed, edits, new_sequential, cells)
        progress(f"patched netlist {args.netlist}")
    with open(args.report, "w") as report:
        report.write(f"changed points {len(changed)}\n")
        for point in changed:
            report.write(f"changed {point}\n")
        report.write(f"added points {len(added)}\n")
        for point in added:
            report.write(f"added {point}\n")
        report.write(f"gone points {len(removed)}\n")
        for point in removed:
            report.write(f"gone {point}\n")
        report.write(f"copied cells {len(copied)}\n")
        report.write(f"new sequential cells {len(edits.sequential)}\n")
        for name, master in edits.sequential:
            report.write(f"new {master} {name} clock {new_sequential.get(name, ('none', 0))[0]}\n")
        report.write(f"reused nets {sum(1 for n, m in mapped.items() if not m.startswith(args.prefix))}\n")
    progress(f"{len(copied)} cells copied, {len(edits.sequential)} new sequential cells, edits in {args.edits}")


def varied(value):
    group = WIDTH // len(GROUP_BIAS)
    for index in range(len(GROUP_BIAS)):
        part = (value >> (index * group)) & ((1 << group) - 1)
        if GROUP_BIAS[index] == 0.5:
            ones = bin(part).count("1")
            if ones < group // 16 or ones > group - group // 16:
                return False
    return True


def read_def_locations(path):
    locations = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(2)), int(match.group(3)))
    return locations


def distance(net, near, routed, locations):
    if near is None or near not in locations:
        return 0
    driver = routed.driver.get(net)
    if driver is None or driver[0] not in locations:
        return 10 ** 9
    (x1, y1), (x2, y2) = locations[driver[0]], locations[near]
    return abs(x1 - x2) + abs(y1 - y2)


# The routed netlist with the edits applied, clocks and scan held functional
def write_patched(path, routed, edits, new_sequential, cells):
    insts = {name: (master, dict(connections)) for name, (master, connections) in routed.insts.items()}
    nets = set(routed.driver) | set(routed.loads)
    gate_outputs = {name: connections.get("GCLK") for name, (master, connections) in insts.items()
                    if cells[master]["kind"] == "gate"}
    for line in edits.lines:
        words = line.split()
        kind = words[0]
        args = [word.strip("{}").replace("\\[", "[").replace("\\]", "]") for word in words[1:]]
        if kind == "eco_net":
            nets.add(args[0])
        elif kind == "eco_cell":
            insts[args[0]] = (args[1], {})
        elif kind in ("eco_connect", "eco_reconnect"):
            insts[args[0]][1][args[1]] = args[2]
        elif kind == "eco_drive_port":
            driver = routed.driver[args[0]]
            insts[driver[0]][1]["A"] = args[1]
    for name, master in edits.sequential:
        connections = insts[name][1]
        kind, _, root = new_sequential[name][0].partition(":")
        if kind == "port":
            connections["CLK"] = root
        elif root in routed.insts:
            connections["CLK"] = gate_outputs[root]
        else:
            connections["CLK"] = edits.nets[(root, "GCLK")]
        connections["SE"] = "scan_en"
        if master.startswith("SDFH"):
            connections["SI"] = "scan_en"
    ports = set(routed.inputs) | set(routed.outputs)
    with open(path, "w") as handle:
        handle.write("// Generated by eco/cones.py: routed 1.0 netlist with the ECO edits\n")
        handle.write(routed.header)
        for net in sorted(nets | {n for _, c in insts.values() for n in c.values()}):
            if net not in ports and net.split("[")[0] not in routed.buses and not net.startswith("1'b"):
                handle.write(f"  wire {escape(net)};\n")
        for name, (master, connections) in sorted(insts.items()):
            pins = ", ".join(f".{pin}({escape(net)})" for pin, net in sorted(connections.items())
                             if "[" not in pin)
            buses = defaultdict(dict)
            for pin, net in connections.items():
                if "[" in pin:
                    base, index = pin[:-1].split("[")
                    buses[base][int(index)] = net
            for base, bits in buses.items():
                joined = ", ".join(escape(bits[i]) for i in sorted(bits, reverse=True))
                pins += (", " if pins else "") + f".{base}({{{joined}}})"
            handle.write(f"  {master} {escape(name)} ({pins});\n")
        handle.write("endmodule\n")


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?", name) or name.startswith("1'b"):
        if "[" in name and not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*\[[0-9]+\]", name):
            return "\\" + name + " "
        return name
    return "\\" + name + " "


# The database keeps the brackets of a flattened name escaped, and only a
# port's bus bits plain
PORTS = set()


def tcl_name(name):
    if name not in PORTS:
        name = name.replace("[", "\\[").replace("]", "\\]")
    return "{" + name + "}"


class Edits:
    def __init__(self, prefix, routed):
        self.prefix = prefix
        self.routed = routed
        self.lines = []
        self.count = 0
        self.nets = {}
        self.sequential = []
        self.test_enables = []
        self.created_nets = []
        self.copies = 0

    def net_of(self, name, pin):
        return self.nets[(name, pin)]

    def new_output(self, inst, pin):
        if (inst, pin) in self.nets:
            return self.nets[(inst, pin)]
        net = self._named_net(inst, pin)
        self.nets[(inst, pin)] = net
        self.lines.append(f"eco_connect {tcl_name(inst)} {pin} {net}")
        return net

    def copy_cell(self, source_name, master):
        self.count += 1
        name = f"{self.prefix}_g{self.count}"
        self.copies += 1
        self.lines.append(f"eco_cell {name} {master} {tcl_name(source_name)}")
        return name

    def connect(self, inst, pin, net):
        self.lines.append(f"eco_connect {tcl_name(inst)} {pin} {tcl_name(net)}")

    def new_sequential(self, name, master, connections, pins):
        scan_master = master
        match = re.match(r"^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$", master)
        if match:
            scan_master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        elif not master.startswith("ICG"):
            raise SystemExit(f"cones: FAIL, new sequential cell {name} is a {master}")
        self.sequential.append((name, scan_master))
        self.lines.append(f"eco_cell {tcl_name(name)} {scan_master} {tcl_name(name)}")
        for pin, info in pins.items():
            if info["direction"] == "output" and pin in connections:
                self.new_output(name, pin)

    def _named_net(self, name, pin):
        self.count += 1
        net = f"{self.prefix}_n{self.count}"
        self.created_nets.append(net)
        self.lines.append(f"eco_net {net}")
        return net

    def connect_existing(self, name, pin, net):
        if name in self.routed.insts:
            self.lines.append(f"eco_reconnect {tcl_name(name)} {pin} {tcl_name(net)}")
        else:
            self.lines.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(net)}")

    def drive_port(self, port, net):
        self.lines.append(f"eco_drive_port {tcl_name(port)} {tcl_name(net)}")

    def write(self, path, new_sequential, routed, cells):
        with open(path, "w") as handle:
            handle.write("# Generated by eco/cones.py from the new synthesis and the routed 1.0 netlist\n")
            for line in self.lines:
                handle.write(line + "\n")
            for name, _ in self.sequential:
                source, parity = new_sequential.get(name, ("none", 0))
                if parity:
                    raise SystemExit(f"cones: FAIL, {name} is clocked through an inverter")
                kind, _, root = source.partition(":")
                if kind == "gate" and root not in routed.insts:
                    clock = self.nets[(root, "GCLK")]
                    handle.write(f"eco_clock {tcl_name(name)} net {clock}\n")
                else:
                    handle.write(f"eco_clock {tcl_name(name)} {kind} {tcl_name(root)}\n")
            for name in self.test_enables:
                handle.write(f"eco_test_enable {tcl_name(name)}\n")


if __name__ == "__main__":
    main()
