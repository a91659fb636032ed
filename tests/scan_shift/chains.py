#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def net_name(text):
    return text.strip()


def plain_name(text):
    """Drop the escapes, which the netlist and the stitch record place differently."""
    return text.replace("\\", "")


def read_netlist(path):
    """Return the instances and, for each net, its loads and drivers."""
    text = pathlib.Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    loads = collections.defaultdict(list)
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = net_name(name)
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins) if net}
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
    for target, source in ASSIGN.findall(body):
        loads[net_name(source)].append(("assign " + net_name(target), "A"))
        instances["assign " + net_name(target)] = ("ASSIGN", {"A": net_name(source), "Y": net_name(target)})
    return instances, loads


def kind(cell):
    if cell.startswith("SDFH"):
        return "flop"
    if cell.startswith("DLL"):
        return "lockup"
    if cell.startswith(("BUF", "HB")) or cell == "ASSIGN":
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


def next_stages(instances, loads, net, ports):
    """Follow a net through buffers and inverters to the next scan stage."""
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inversions, depth = pending.pop()
        # Allow long runs, because hold repair can string many buffers between two flops.
        if current in seen or depth > 128:
            continue
        seen.add(current)
        if current in ports:
            found.append(("port", current, inversions, depth))
        for name, pin in loads.get(current, []):
            cell, connections = instances[name]
            role = kind(cell)
            if role == "flop" and pin == "SI":
                found.append(("flop", name, inversions, depth))
            elif role == "lockup" and pin == "D":
                found.append(("lockup", name, inversions, depth))
            elif role in ("buffer", "inverter") and pin == "A" and "Y" in connections:
                pending.append((connections["Y"], inversions + (role == "inverter"), depth + 1))
    return found


def trace(instances, loads, chain, ports):
    """Walk one chain from its scan_in to its scan_out."""
    net = f"scan_in[{chain}]"
    flops = []
    stages = []
    lockups = 0
    inversions = 0
    longest = 0
    while True:
        reached = next_stages(instances, loads, net, ports)
        if len(reached) != 1:
            where = flops[-1] if flops else net
            names = ", ".join(f"{role} {name}" for role, name, *_ in reached) or "nothing"
            raise ValueError(f"chain {chain}: after {where} the path reaches {names}")
        role, name, inverted, depth = reached[0]
        inversions += inverted
        longest = max(longest, depth)
        if role == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain}: ends on {name}")
            return flops, stages, lockups, inversions, longest
        cell, connections = instances[name]
        stages.append(plain_name(name))
        if role == "flop":
            if name in flops:
                raise ValueError(f"chain {chain}: loops back to {name}")
            flops.append(name)
            inversions += 1
            net = connections.get("QN")
        else:
            lockups += 1
            net = connections.get("Q")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no output net")


def drivers_of(instances):
    """Map each net to the buffer or inverter that drives it."""
    drivers = {}
    for name, (cell, connections) in instances.items():
        if kind(cell) in ("buffer", "inverter") and "Y" in connections:
            drivers[connections["Y"]] = name
    return drivers


def enable_source(instances, drivers, net):
    """Follow a scan enable back through buffers and inverters to its port."""
    inversions = 0
    for _ in range(64):
        if net == "scan_en":
            return inversions
        if net not in drivers:
            return None
        cell, connections = instances[drivers[net]]
        inversions += kind(cell) == "inverter"
        net = connections.get("A")
    return None


def unused_spares(instances, loads):
    """Return the spare flops whose clock, data, scan input and enable are all on their group's tie net."""
    spares = set()
    for name, (cell, connections) in instances.items():
        group = re.match(r"spare_g\d{3}_", name)
        if kind(cell) != "flop" or not group:
            continue
        tie_net = group.group(0) + "lo"
        tie_cell = group.group(0) + "tielo"
        tied = all(connections.get(pin) == tie_net for pin in ("CLK", "D", "SE", "SI"))
        if tied and (tie_cell, "L") in loads.get(tie_net, []) and instances[tie_cell][0].startswith("TIELO"):
            spares.add(name)
    return spares


def read_record(path):
    """Return the stitch record's flops and lockup latches by chain, in shift order."""
    record = collections.defaultdict(list)
    chain = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) >= 3 and fields[0] == "chain" and fields[1].isdigit():
            chain = int(fields[1])
            record[chain].append(plain_name(fields[2]))
        elif len(fields) >= 2 and fields[0] == "lockup" and chain is not None:
            # A lockup latch follows the flop listed just before it.
            record[chain].append(plain_name(fields[1]))
        else:
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--record", help="the stitch record to compare with")
    parser.add_argument("--plusargs", help="file to write the testbench plusargs to")
    args = parser.parse_args()

    # Read the netlist and the stitch record
    print(f"chains: reading {args.netlist}", flush=True)
    try:
        instances, loads = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"chains: FAIL, netlist: {error}")
        sys.exit(1)
    flop_total = sum(1 for cell, _ in instances.values() if kind(cell) == "flop")
    unconnected = sum(1 for cell, connections in instances.values() if not connections)
    print(f"chains: {len(instances)} instances, {unconnected} of them without connections "
          f"(fill, decap, tap), {flop_total} scan flops")
    ports = {f"scan_out[{chain}]" for chain in range(args.chains)}
    record = None
    if args.record:
        try:
            record = read_record(args.record)
        except (OSError, ValueError) as error:
            print(f"chains: FAIL, stitch record: {error}")
            sys.exit(1)
        print(f"chains: stitch record {args.record}, {len(record)} chains, "
              f"{sum(len(stages) for stages in record.values())} stages")
        extra = sorted(set(record) - set(range(args.chains)))
        if extra:
            print(f"chains: FAIL, the stitch record has chain {extra[0]}, beyond the {args.chains} chains")
            sys.exit(1)

    # Trace each chain
    errors = []
    plusargs = []
    traced = 0
    for chain in range(args.chains):
        try:
            flops, stages, lockups, inversions, longest = trace(instances, loads, chain, ports)
        except ValueError as error:
            errors.append(str(error))
            print(f"chains: {error}")
            continue
        traced += len(flops)
        polarity = "inverting" if inversions % 2 else "true"
        print(f"chains: chain {chain:2d} has {len(flops)} flops, {lockups} lockup latches, "
              f"{inversions} inversions ({polarity}), up to {longest} buffers between stages")
        plusargs.append(f"+length{chain}={len(flops)} +invert{chain}={inversions % 2}")
        if record is not None and record[chain] != stages:
            changed = next((i for i, (a, b) in enumerate(zip(record[chain], stages)) if a != b),
                           min(len(record[chain]), len(stages)))
            errors.append(f"chain {chain}: differs from the stitch record at stage {changed}")
            print(f"chains: {errors[-1]}")

    # Set the unused spare flops apart
    spares = unused_spares(instances, loads)
    if spares:
        print(f"chains: {len(spares)} unused spare flops set apart")

    # Check that scan_en selects the scan input of every flop
    drivers = drivers_of(instances)
    sources = {}
    cut = []
    for name, (cell, connections) in instances.items():
        if kind(cell) == "flop" and name not in spares:
            net = connections.get("SE")
            if net not in sources:
                sources[net] = enable_source(instances, drivers, net)
            if sources[net] is None or sources[net] % 2:
                cut.append(name)
    if cut:
        errors.append(f"{len(cut)} scan flops have an enable that is not scan_en, first {cut[0]}")
        print(f"chains: {errors[-1]}")

    # Check that every scan flop is on a chain
    if traced != flop_total - len(spares):
        errors.append(f"{flop_total - len(spares) - traced} scan flops are on no traced chain")
        print(f"chains: {errors[-1]}")

    if args.plusargs:
        pathlib.Path(args.plusargs).write_text(" ".join(plusargs) + "\n")
    if errors:
        print(f"chains: FAIL, {len(errors)} errors")
        sys.exit(1)
    print(f"chains: PASS, {args.chains} chains, {traced} flops")


if __name__ == "__main__":
    main()
