#!/usr/bin/env python3
"""Faulty copies of a DEF with spare cells"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares


class Layout:
    """The lines of a DEF, with the place of its component and net sections"""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.index()

    def index(self):
        self.sections = {}
        section = None
        for number, line in enumerate(self.lines):
            text = line.strip()
            if re.match(r"(COMPONENTS|NETS) \d+ ;", text):
                section = text.split()[0]
                self.sections[section] = [number, None]
            elif section and text == f"END {section}":
                self.sections[section][1] = number
                section = None

    def span(self, section):
        start, end = self.sections[section]
        return range(start + 1, end)

    def statement(self, section, name):
        """Line numbers of the statement that starts with '- NAME '"""
        for number in self.span(section):
            if self.lines[number].strip().startswith(f"- {name} "):
                last = number
                while not self.lines[last].rstrip().endswith(";"):
                    last += 1
                return list(range(number, last + 1))
        raise KeyError(f"no {section.lower()[:-1]} {name}")

    def drop(self, section, names):
        doomed = set()
        for name in names:
            doomed.update(self.statement(section, name))
        header = self.sections[section][0]
        count = int(self.lines[header].split()[1]) - len(names)
        self.lines[header] = re.sub(r"\d+", str(count), self.lines[header], count=1)
        self.lines = [line for number, line in enumerate(self.lines) if number not in doomed]
        self.index()

    def disconnect(self, component, pin):
        token = f" ( {component} {pin} )"
        for number in self.span("NETS"):
            if token in self.lines[number]:
                self.lines[number] = self.lines[number].replace(token, "", 1)
                return
        raise KeyError(f"{component}/{pin} is on no net")

    def connect(self, net, component, pin):
        number = self.statement("NETS", net)[0]
        head = f"- {net} "
        line = self.lines[number]
        at = line.index(head) + len(head)
        self.lines[number] = f"{line[:at]}( {component} {pin} ) {line[at:]}"

    def add_net(self, net, component, pin):
        header, end = self.sections["NETS"]
        count = int(self.lines[header].split()[1]) + 1
        self.lines[header] = re.sub(r"\d+", str(count), self.lines[header], count=1)
        self.lines.insert(end, f"    - {net} ( {component} {pin} ) + USE SIGNAL ;")
        self.sections["NETS"][1] = end + 1

    def move(self, component, x, y):
        number = self.statement("COMPONENTS", component)[0]
        self.lines[number] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", self.lines[number], count=1)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines))


def wire_listed(args):
    """Copy of a base DEF with every listed spare on the nets of its row"""
    design = check_spares.read_def(args.base)
    _, _, directions = check_spares.read_lefs(check_spares.CELL_LEFS + check_spares.MACRO_LEFS)
    used, unparsed = check_spares.read_used(args.used)
    if not used or unparsed:
        raise SystemExit(f"spare faults: {args.used} lists no spare, or has lines not understood")
    components = design["components"]
    nets = design["nets"]

    # Find the new nets, each driven by a listed output
    problems = []
    new_nets = set()
    for name, row in used.items():
        if name not in components:
            problems.append(f"{name} is not in the base DEF")
            continue
        pins = check_spares.signal_pins(directions, components[name][0])
        for pin, net in row["pins"].items():
            if pin not in pins:
                problems.append(f"{name} ({components[name][0]}) has no pin {pin}")
            elif pins[pin] == "OUTPUT" and net and net not in nets:
                new_nets.add(net)

    # Refuse an input on a net that nothing would drive, because the check
    # compares names only and would pass such a misspelled net
    for name, row in used.items():
        pins = check_spares.signal_pins(directions, components.get(name, ("",))[0])
        for pin, net in row["pins"].items():
            if pins.get(pin) == "INPUT" and net and net not in nets and net not in new_nets:
                problems.append(f"{name}/{pin} is listed on {net}, which is neither a net of the base DEF "
                                f"nor the output of a listed spare")
    if problems:
        raise SystemExit(f"spare faults: cannot wire {args.used} into {args.base}: {'; '.join(problems)}")

    # Move each listed pin onto its net
    net_of = check_spares.net_index(design)
    layout = Layout(args.base)
    added, moved = [], 0
    for name, row in used.items():
        for pin, net in row["pins"].items():
            if net_of.get((name, pin)) == (net or None):
                continue
            if (name, pin) in net_of:
                layout.disconnect(name, pin)
            if net in nets or net in added:
                layout.connect(net, name, pin)
            elif net:
                layout.add_net(net, name, pin)
                added.append(net)
            moved += 1
    path = os.path.join(args.out, "changed.def")
    layout.write(path)
    print(f"spare faults: {path}: {moved} pins of {len(used)} listed spares moved as {args.used} says, "
          f"{len(added)} new nets ({', '.join(added) or 'none'}), no cell moved", flush=True)
    return path


def changed_faults(args):
    """Copies of a changed DEF with a used spare off its list and a listed spare left tied"""
    design = check_spares.read_def(args.changed)
    _, _, directions = check_spares.read_lefs(check_spares.CELL_LEFS + check_spares.MACRO_LEFS)
    used, unparsed = check_spares.read_used(args.used)
    if not used or unparsed:
        raise SystemExit(f"spare faults: {args.used} lists no spare, or has lines not understood")
    spares, _ = check_spares.spares_of(design)
    net_of = check_spares.net_index(design)
    first = next(iter(used))
    written = []

    def save(name, layout, what):
        path = os.path.join(args.out, f"{name}.def")
        layout.write(path)
        written.append(name)
        print(f"spare faults: {path}: {what}", flush=True)

    # Put an input of an unlisted spare on a net that a listed spare reads
    if args.unlisted:
        component, pin = args.unlisted.split("/")
    else:
        group = spares[first][0]
        component = min((spares[name][0] != group, name) for name in spares if name not in used
                        and spares[name][1] in check_spares.KINDS and spares[name][1] != "sdf")[1]
        pin = next(pin for pin, direction in directions[design["components"][component][0]].items()
                   if direction == "INPUT")
    target = args.unlisted_net or next(
        (net for row in used.values() for net in row["pins"].values()
         if not check_spares.TIE_NET.match(net) and net in design["nets"]), None)
    if not target:
        raise SystemExit(f"spare faults: {args.used} names no net off the tie nets for {component}/{pin}")
    layout = Layout(args.changed)
    layout.disconnect(component, pin)
    layout.connect(target, component, pin)
    save("unlisted", layout, f"{component}/{pin} moved from {net_of.get((component, pin))} to {target}, not listed")

    # Take a listed spare back to its tie net, as placed
    tied = args.tied or first
    group = spares[tied][0]
    layout = Layout(args.changed)
    for pin, direction in check_spares.signal_pins(directions, design["components"][tied][0]).items():
        if (tied, pin) in net_of:
            layout.disconnect(tied, pin)
        if direction == "INPUT":
            layout.connect(f"spare_g{group}_lo", tied, pin)
    save("tied", layout, f"{tied} back on spare_g{group}_lo with its outputs open, still listed")
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="a DEF that passes the spare check")
    parser.add_argument("--changed", help="a DEF changed by metal alone that passes the spare check with --used")
    parser.add_argument("--base", help="a DEF with spares to wire as --used says, written as changed.def "
                                       "into --out, of which the faulty copies are then made")
    parser.add_argument("--used", help="the changed DEF's list of used spares")
    parser.add_argument("--unlisted", help="spare input to move onto a net that a listed spare reads "
                                           "(default: an input of a spare beside the first listed one)")
    parser.add_argument("--unlisted-net", help="net for that input (default: the first listed net off a tie net)")
    parser.add_argument("--tied", help="listed spare to tie off again (default: the first listed one)")
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    parser.add_argument("--removed", default="spare_g012_xor0", help="spare to delete")
    parser.add_argument("--floating", default="spare_g020_nand0/B", help="spare input to take off its tie net")
    parser.add_argument("--reach-group", default="000", help="group to delete whole")
    parser.add_argument("--moved", default="spare_g030_inv0", help="spare to move by four sites")
    parser.add_argument("--clocked", default="spare_g040_sdf0", help="spare flip-flop to clock from clk")
    parser.add_argument("--chained", default="spare_g045_sdf0", help="spare flip-flop to put on scan chain 0")
    args = parser.parse_args()
    if not args.def_file and not args.changed and not args.base:
        parser.error("give --def, or --changed or --base with --used")
    if args.changed and args.base:
        parser.error("give --changed or --base, not both")
    if (args.changed or args.base) and not args.used:
        parser.error("--changed and --base need --used")
    os.makedirs(args.out, exist_ok=True)

    # Wire the listed spares into a copy of the base
    if args.base:
        args.changed = wire_listed(args)

    # Write the copies of the changed DEF
    if args.changed:
        written = changed_faults(args)
        print(f"spare faults: wrote {len(written)} copies of {args.changed} into {args.out}: {' '.join(written)}")
    if not args.def_file:
        return
    design = check_spares.read_def(args.def_file)
    sizes, classes, directions = check_spares.read_lefs(check_spares.CELL_LEFS + check_spares.MACRO_LEFS)
    units = design["units"]
    written = []

    def save(name, layout, what):
        path = os.path.join(args.out, f"{name}.def")
        layout.write(path)
        written.append(name)
        print(f"spare faults: {path}: {what}", flush=True)

    # Delete one spare
    layout = Layout(args.def_file)
    master = design["components"][args.removed][0]
    for pin in sorted(directions.get(master, {})):
        try:
            layout.disconnect(args.removed, pin)
        except KeyError:
            pass
    layout.drop("COMPONENTS", [args.removed])
    save("removed", layout, f"{args.removed} deleted")

    # Take one input off its tie net
    layout = Layout(args.def_file)
    component, pin = args.floating.split("/")
    layout.disconnect(component, pin)
    save("floating", layout, f"{args.floating} on no net")

    # Delete a whole group with its tie net
    layout = Layout(args.def_file)
    members = [name for name in design["components"] if name.startswith(f"spare_g{args.reach_group}_")]
    if not members:
        raise SystemExit(f"spare faults: no group {args.reach_group} in {args.def_file}")
    layout.drop("NETS", [f"spare_g{args.reach_group}_lo"])
    layout.drop("COMPONENTS", members)
    save("reach", layout, f"group {args.reach_group} deleted, {len(members)} cells and spare_g{args.reach_group}_lo")

    # Move one spare by four sites, for the routed side of a pair
    layout = Layout(args.def_file)
    _, _, x, y, _ = design["components"][args.moved]
    shift = round(4 * 0.054 * units)
    layout.move(args.moved, x + shift, y)
    save("moved", layout, f"{args.moved} moved by {shift / units:.3f} um in x")

    # Clock a spare flip-flop from the block's clock
    layout = Layout(args.def_file)
    layout.disconnect(args.clocked, "CLK")
    layout.connect("clk", args.clocked, "CLK")
    save("clocked", layout, f"{args.clocked}/CLK moved from its tie net to clk")

    # Put a spare flip-flop's scan input on the first chain
    layout = Layout(args.def_file)
    chain_net = next(net for net, pins in design["nets"].items() if ("PIN", "scan_in[0]") in pins)
    layout.disconnect(args.chained, "SI")
    layout.connect(chain_net, args.chained, "SI")
    save("chained", layout, f"{args.chained}/SI moved from its tie net to {chain_net}")

    # Move the spare nearest to a macro to 1 um from it
    facts = check_spares.layout_facts(design, sizes, classes)
    spares, _ = check_spares.spares_of(design)
    clearance, name, macro = min((check_spares.gap(check_spares.box_of(design, sizes, spare), box), spare, macro)
                                 for spare in spares for macro, box in facts["macros"].items())
    box = check_spares.box_of(design, sizes, name)
    rect = facts["macros"][macro]
    _, _, x, y, _ = design["components"][name]
    site = round(0.054 * units)
    row = round(0.27 * units)
    target = round(1.0 * units)
    if box[0] >= rect[2]:
        x = rect[2] + target - (rect[2] + target) % site
    elif box[2] <= rect[0]:
        x = rect[0] - target - (box[2] - box[0])
        x -= x % site
    elif box[1] >= rect[3]:
        y = rect[3] + target - (rect[3] + target) % row
    else:
        y = rect[1] - target - (box[3] - box[1])
        y -= y % row
    layout = Layout(args.def_file)
    layout.move(name, x, y)
    save("halo", layout, f"{name} moved from {clearance / units:.2f} um to about 1 um from {macro}")

    print(f"spare faults: wrote {len(written)} copies of {args.def_file} into {args.out}: {' '.join(written)}")


if __name__ == "__main__":
    main()
