#!/usr/bin/env python3
# Compare timing models with those of the release they change

import argparse
import bisect
import os
import re
import sys

MODELS = ["pme_ss.lib", "pme_ff.lib", "pme_tt.lib", "pme_shift_ss.lib", "pme_shift_ff.lib"]
CONDITIONS = ("when", "sdf_cond", "when_start", "when_end", "sdf_cond_start", "sdf_cond_end")
CORNER = ("nom_process", "nom_voltage", "nom_temperature")
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_UNITS = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
SHOWN = 10

TOKEN = re.compile(r'/\*.*?\*/|//[^\n]*|"(?:[^"\\\n]|\\.)*"|\\[ \t\r]*\n|[(){}:;,]|[^\s(){}:;,"\\]+|\s+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]

    def first_complex(self, name):
        for key, args in self.complex:
            if key == name:
                return args
        return None


class Report:
    def __init__(self):
        self.lines = []

    def __call__(self, line, console=True):
        self.lines.append(line)
        if console:
            print(line, flush=True)

    def items(self, title, items):
        if not items:
            return
        self(f"  {title}: {len(items)}")
        for number, item in enumerate(items):
            self(f"    {item}", console=number < SHOWN)
        if len(items) > SHOWN:
            print(f"    ... {len(items) - SHOWN} more in the report", flush=True)


# Liberty reader

def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append((token, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise LibertyError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text, path)
    index = 0

    def where(at):
        offset = tokens[at][1] if at < len(tokens) else len(text)
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def statement(parent):
        nonlocal index
        start = index
        name = tokens[index][0]
        if not re.match(r"[A-Za-z_]", name):
            raise LibertyError(f"{where(index)}: expected a name, found {name!r}")
        index += 1

        # Simple attribute, ended by a semicolon or by the end of its line
        if peek() == ":":
            index += 1
            line_end = text.find("\n", tokens[index - 1][1])
            words = []
            while peek() not in (None, ";", "}"):
                if words and 0 <= line_end < tokens[index][1]:
                    break
                if peek() in ("{", "(", ")", ":"):
                    raise LibertyError(f"{where(index)}: unexpected {peek()!r} in attribute {name}")
                words.append(unquote(peek()))
                index += 1
            if not words:
                raise LibertyError(f"{where(start)}: attribute {name} has no value")
            if peek() == ";":
                index += 1
            parent.attributes.setdefault(name, " ".join(words))
            return

        # Group or complex attribute
        if peek() != "(":
            raise LibertyError(f"{where(index)}: expected ':' or '(' after {name!r}, found {peek()!r}")
        index += 1
        args = []
        while peek() not in (None, ")"):
            if peek() in ("{", "}", ";", "(", ":"):
                raise LibertyError(f"{where(index)}: unexpected {peek()!r} in the arguments of {name}")
            if peek() != ",":
                args.append(unquote(peek()))
            index += 1
        if peek() != ")":
            raise LibertyError(f"{where(start)}: {name} is not closed")
        index += 1
        if peek() == "{":
            index += 1
            group = Group(name, args, where(start))
            while peek() not in (None, "}"):
                statement(group)
            if peek() != "}":
                raise LibertyError(f"{where(start)}: group {name} is not closed")
            index += 1
            parent.groups.append(group)
        else:
            if peek() == ";":
                index += 1
            parent.complex.append((name, args))

    top = Group("file", [], path)
    while index < len(tokens):
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


# Model contents

def unit_factor(text, units, what):
    match = re.fullmatch(r"\s*([0-9.eE+-]*)\s*([A-Za-z]+)\s*", text or "")
    if not match or match.group(2).lower() not in units:
        raise LibertyError(f"{what} {text!r} not understood")
    return float(match.group(1) or 1) * units[match.group(2).lower()]


def numbers(args, what):
    values = []
    for arg in args:
        for field in arg.split(","):
            field = field.strip()
            if not field:
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise LibertyError(f"{what}: {field!r} is not a number") from None
    return values


class Model:
    def __init__(self, path):
        self.path = path
        library = parse(path)
        self.name = library.args[0] if library.args else ""
        self.corner = {key: library.attributes.get(key) for key in CORNER}

        # Units, so that every time is in ps and every capacitance in fF
        self.time_unit = library.attributes.get("time_unit")
        if self.time_unit is None:
            raise LibertyError(f"{path}: no time_unit")
        self.time_ps = unit_factor(self.time_unit, TIME_UNITS, "time_unit")
        load = library.first_complex("capacitive_load_unit")
        if not load or len(load) != 2:
            raise LibertyError(f"{path}: no capacitive_load_unit")
        self.cap_ff = float(load[0]) * unit_factor(load[1], CAP_UNITS, "capacitive_load_unit")

        self.templates = {group.args[0]: group for group in library.groups
                          if group.kind.endswith("_template") and group.args}
        self.cells = {}
        for cell in library.children("cell"):
            if not cell.args:
                raise LibertyError(f"{cell.line}: cell without a name")
            self.cells[cell.args[0]] = self.read_cell(cell)

    def read_cell(self, cell):
        pins = {}
        arcs = {}
        for group in cell.groups:
            if group.kind == "pin":
                for name in group.args:
                    self.read_pin(name, group, None, pins, arcs)
            elif group.kind in ("bus", "bundle"):
                if not group.args:
                    raise LibertyError(f"{group.line}: {group.kind} without a name")
                bus = group.args[0]
                self.read_pin(bus, group, None, pins, arcs)
                for pin in group.children("pin"):
                    for name in pin.args:
                        self.read_pin(name if name.startswith(bus) else f"{bus}[{name}]", pin, group, pins, arcs)
        return pins, arcs

    def read_pin(self, name, group, bus, pins, arcs):
        if name in pins:
            raise LibertyError(f"{group.line}: pin {name} given twice")
        caps = {}
        for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if key in group.attributes:
                try:
                    caps[key] = float(group.attributes[key]) * self.cap_ff
                except ValueError:
                    raise LibertyError(f"{group.line}: {key} of {name} is not a number") from None
        direction = group.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        pins[name] = (group.kind, direction, caps)

        # Arcs of one kind are told apart by their order
        seen = {}
        for timing in group.children("timing"):
            attributes = timing.attributes
            conditions = " ".join(f"{key}={attributes[key]}" for key in CONDITIONS if key in attributes)
            key = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""), conditions)
            seen[key] = seen.get(key, 0) + 1
            arcs[key + (seen[key],)] = self.read_tables(timing, key)

    def read_tables(self, timing, key):
        tables = {}
        for group in timing.groups:
            values = group.first_complex("values")
            if values is None:
                continue
            name = group.kind
            count = 1
            while name in tables:
                count += 1
                name = f"{group.kind}#{count}"
            tables[name] = self.read_table(group, values, f"{group.line}: {group.kind} of {key[0]}")
        return tables

    def read_table(self, group, values, what):
        template_name = group.args[0] if group.args else "scalar"
        template = None
        if template_name != "scalar":
            template = self.templates.get(template_name)
            if template is None:
                raise LibertyError(f"{what}: template {template_name} not defined")
        indices = []
        for number in (1, 2, 3):
            args = group.first_complex(f"index_{number}")
            if args is None and template is not None:
                args = template.first_complex(f"index_{number}")
            if args is None:
                break
            variable = template.attributes.get(f"variable_{number}", "") if template is not None else ""
            scale = self.cap_ff if "capacitance" in variable else self.time_ps
            indices.append([value * scale for value in numbers(args, what)])
        data = [value * self.time_ps for value in numbers(values, what)]
        expected = 1
        for index in indices:
            expected *= len(index)
        if not data or len(data) != expected:
            shape = " x ".join(str(len(index)) for index in indices) or "scalar"
            raise LibertyError(f"{what}: {len(data)} values for a {shape} table")
        return indices, data


# Table comparison

def same_index(old, new):
    return len(old) == len(new) and all(abs(a - b) <= 1e-6 * max(1.0, abs(a)) for a, b in zip(old, new))


def grid_points(indices):
    points = [[]]
    for index in indices:
        points = [point + [x] for point in points for x in index]
    return points


def interpolate(indices, data, point):
    # Inside the table only, never beyond its last points
    weights = [([], 1.0)]
    for index, x in zip(indices, point):
        if len(index) == 1:
            spans = [(0, 1.0)]
        else:
            if x < index[0] - 1e-9 or x > index[-1] + 1e-9:
                return None
            upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
            low, high = index[upper - 1], index[upper]
            share = (x - low) / (high - low) if high != low else 0.0
            spans = [(upper - 1, 1.0 - share), (upper, share)]
        weights = [(place + [position], weight * part) for place, weight in weights for position, part in spans]
    total = 0.0
    for place, weight in weights:
        offset = 0
        for index, position in zip(indices, place):
            offset = offset * len(index) + position
        total += weight * data[offset]
    return total


def compare_table(old, new):
    """Largest difference and its place in the new table, and whether the indices are equal"""
    old_indices, old_data = old
    new_indices, new_data = new
    largest = None
    place = None
    if len(old_indices) == len(new_indices) and all(map(same_index, old_indices, new_indices)):
        for position, (a, b) in enumerate(zip(old_data, new_data)):
            if largest is None or abs(b - a) > largest:
                largest, place = abs(b - a), position
        return largest, place, True

    # Other indices: the old table is read at the new points that it covers
    if len(old_indices) == len(new_indices):
        for position, point in enumerate(grid_points(new_indices)):
            value = interpolate(old_indices, old_data, point)
            if value is not None and (largest is None or abs(new_data[position] - value) > largest):
                largest, place = abs(new_data[position] - value), position
    return largest, place, False


def index_change(old, new):
    changes = []
    for axis in range(max(len(old), len(new))):
        before = old[axis] if axis < len(old) else []
        after = new[axis] if axis < len(new) else []
        if not same_index(before, after):
            text = [",".join(f"{value:g}" for value in index) or "none" for index in (before, after)]
            changes.append(f"index_{axis + 1} {text[0]} to {text[1]}")
    return ", ".join(changes)


def describe(key):
    pin, related, timing_type, sense, conditions, count = key
    text = f"{pin} from {related or '-'} {timing_type}"
    if sense:
        text += f" {sense}"
    if conditions:
        text += f" [{conditions}]"
    if count > 1:
        text += f" (#{count})"
    return text


def point_text(indices, position):
    place = []
    for index in reversed(indices):
        place.append(index[position % len(index)])
        position //= len(index)
    return "(" + ", ".join(f"{value:g}" for value in reversed(place)) + ")"


# One model against the one it replaces

def compare_pins(cell, old_pins, new_pins, limit_ff):
    changes = []
    largest = None
    for name in sorted(set(old_pins) - set(new_pins)):
        changes.append(f"{cell}/{name}: only in the old model")
    for name in sorted(set(new_pins) - set(old_pins)):
        changes.append(f"{cell}/{name}: only in the new model")
    for name in sorted(set(old_pins) & set(new_pins)):
        old_kind, old_direction, old_caps = old_pins[name]
        new_kind, new_direction, new_caps = new_pins[name]
        if (old_kind, old_direction) != (new_kind, new_direction):
            changes.append(f"{cell}/{name}: {old_kind} {old_direction} became {new_kind} {new_direction}")
        if set(old_caps) != set(new_caps):
            changes.append(f"{cell}/{name}: capacitances {sorted(old_caps)} became {sorted(new_caps)}")
        pin_largest = None
        for key in sorted(set(old_caps) & set(new_caps)):
            change = new_caps[key] - old_caps[key]
            if pin_largest is None or abs(change) > abs(pin_largest[0]):
                pin_largest = (change, f"{cell}/{name} {key} {old_caps[key]:.6g} to {new_caps[key]:.6g} fF")
        if pin_largest is None:
            continue
        if largest is None or abs(pin_largest[0]) > abs(largest[0]):
            largest = pin_largest
        if abs(pin_largest[0]) > limit_ff + 5e-7:
            changes.append(f"{pin_largest[1]} ({pin_largest[0]:+.4f} fF)")
    return changes, largest


def compare_model(report, label, old_path, new_path, limit_ps, limit_ff):
    report(f"model {label}")
    report(f"  old {old_path}")
    report(f"  new {new_path}")
    models = []
    for path in (old_path, new_path):
        print(f"compare models: reading {path}", flush=True)
        try:
            models.append(Model(path))
        except (OSError, UnicodeDecodeError, LibertyError, ValueError) as error:
            report(f"  unreadable: {error}")
            report(f"  {label}: FAIL")
            return False
    old, new = models
    failures = []

    # Library, corner and cells
    report(f"  library {old.name} and {new.name}, time unit {old.time_unit} and {new.time_unit}")
    if old.corner != new.corner:
        failures.append("corner")
        report(f"  corner differs: old {old.corner}, new {new.corner}")
    report(f"  cells: old {' '.join(sorted(old.cells)) or 'none'}, new {' '.join(sorted(new.cells)) or 'none'}")
    if not old.cells or not new.cells:
        failures.append("no cell")
    if set(old.cells) != set(new.cells):
        failures.append("cells")

    pin_changes = []
    cap_largest = None
    only_old = []
    only_new = []
    table_changes = []
    other_indices = []
    over_limit = []
    largest = None
    arcs_compared = 0
    tables_compared = 0
    for cell in sorted(set(old.cells) & set(new.cells)):
        old_pins, old_arcs = old.cells[cell]
        new_pins, new_arcs = new.cells[cell]
        if not old_pins or not new_pins:
            failures.append("no pin")

        # Ports
        changes, cap_cell = compare_pins(cell, old_pins, new_pins, limit_ff)
        pin_changes += changes
        if cap_cell and (cap_largest is None or abs(cap_cell[0]) > abs(cap_largest[0])):
            cap_largest = cap_cell
        buses = sum(1 for kind, _, _ in new_pins.values() if kind != "pin")
        report(f"  {cell}: {len(new_pins) - buses} pins and {buses} buses, {len(old_arcs)} arcs old and "
               f"{len(new_arcs)} new")

        # Arcs and their tables
        only_old += [describe(key) for key in old_arcs if key not in new_arcs]
        only_new += [describe(key) for key in new_arcs if key not in old_arcs]
        for key in sorted(set(old_arcs) & set(new_arcs)):
            old_tables = old_arcs[key]
            new_tables = new_arcs[key]
            if set(old_tables) != set(new_tables) or not new_tables:
                table_changes.append(f"{describe(key)}: {' '.join(sorted(old_tables)) or 'none'} became "
                                     f"{' '.join(sorted(new_tables)) or 'none'}")
            arc_largest = None
            for table in sorted(set(old_tables) & set(new_tables)):
                difference, position, equal = compare_table(old_tables[table], new_tables[table])
                tables_compared += 1
                if not equal:
                    measured = "no common point" if difference is None else f"values up to {difference:.2f} ps apart"
                    change = index_change(old_tables[table][0], new_tables[table][0])
                    other_indices.append(f"{describe(key)} {table}: {change}, {measured}")
                if difference is not None and (arc_largest is None or difference > arc_largest[0]):
                    arc_largest = (difference, f"{table} at {point_text(new_tables[table][0], position)}")
            if arc_largest is None:
                continue
            arcs_compared += 1
            where = f"{describe(key)} {arc_largest[1]}"
            if largest is None or arc_largest[0] > largest[0]:
                largest = (arc_largest[0], where)
            if arc_largest[0] > limit_ps:
                over_limit.append((arc_largest[0], f"{arc_largest[0]:.2f} ps {where}"))

    # Findings
    if cap_largest and cap_largest[0] == 0:
        report("  largest capacitance change 0 fF, every capacitance equal")
    elif cap_largest:
        report(f"  largest capacitance change {cap_largest[0]:+.4f} fF, {cap_largest[1]}")
    report.items("pin differences", pin_changes)
    report.items("arcs only in the old model", only_old)
    report.items("arcs only in the new model", only_new)
    report.items("arcs with other tables", table_changes)
    report.items("tables with other indices", other_indices)
    report(f"  arcs compared {arcs_compared}, tables {tables_compared}")
    if largest and largest[0] == 0:
        report("  largest difference 0 ps, every value equal")
    elif largest:
        report(f"  largest difference {largest[0]:.2f} ps, {largest[1]}")
    over_limit.sort(key=lambda item: -item[0])
    report.items(f"arcs over {limit_ps:g} ps", [text for _, text in over_limit])
    if not over_limit:
        report(f"  arcs over {limit_ps:g} ps: 0")
    if arcs_compared == 0:
        failures.append("no arc compared")
    for name, items in (("pins", pin_changes), ("arcs", only_old + only_new), ("tables", table_changes),
                        ("indices", other_indices), ("limit", over_limit)):
        if items:
            failures.append(name)
    report(f"  {label}: " + (f"FAIL ({', '.join(failures)})" if failures else "PASS"))
    return not failures


def model_files(paths):
    if len(paths) == 1 and os.path.isdir(paths[0]):
        return [os.path.join(paths[0], name) for name in MODELS]
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", nargs="+", required=True, help="hand-off folder, or the models of the earlier release")
    parser.add_argument("--new", nargs="+", required=True, help="hand-off folder, or the models in the same order")
    parser.add_argument("--limit-ps", type=float, required=True, help="largest difference allowed in a table")
    parser.add_argument("--limit-ff", type=float, default=0.0, help="largest pin capacitance change allowed")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = Report()
    old_files = model_files(args.old)
    new_files = model_files(args.new)
    count = f"{len(new_files)} model" + ("s" if len(new_files) != 1 else "")
    report(f"compare models: {count}, limits {args.limit_ps:g} ps and {args.limit_ff:g} fF")
    results = []
    if len(old_files) != len(new_files):
        report(f"compare models: {len(old_files)} old models against {len(new_files)} new")
        results.append(False)
    else:
        for old_path, new_path in zip(old_files, new_files):
            label = os.path.basename(new_path)
            results.append(compare_model(report, label, old_path, new_path, args.limit_ps, args.limit_ff))
    report(f"compare models: {sum(results)} passed, {len(results) - sum(results)} failed")
    report("PASS" if results and all(results) else "FAIL")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    return 0 if report.lines[-1] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
