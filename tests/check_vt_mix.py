#!/usr/bin/env python3
# Cells by unit and threshold voltage

import argparse
import collections
import os
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
MACRO = re.compile(r"^fakeram\w*$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
FLAVOR = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def unit_of(instance):
    # flat names start with the unit's instance, joined by a dot or a slash
    head = re.split(r"[./]", instance, maxsplit=1)
    return head[0] if len(head) > 1 and head[0].startswith("u_") else "pme"


def physical_masters():
    """Return the fill, decap and tap cells of the kit's libraries."""
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    masters = set()
    for path in sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef")):
        macro = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "CLASS":
                if " ".join(words[1:]).startswith(PHYSICAL_CLASSES):
                    masters.add(macro)
                macro = None
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count cells by unit and threshold voltage.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    # Read the netlist and the kit's physical-only cells
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"check_vt_mix: FAIL, {error}")
        return 1
    physical = physical_masters()
    if not physical:
        print("check_vt_mix: FAIL, no fill or tap cells found in the kit's LEF files")
        return 1

    # Sort every instance into logic cells, physical-only cells and macros
    units = collections.Counter()
    flavors = collections.Counter()
    physical_flavors = collections.Counter()
    macros = 0
    unknown = collections.Counter()
    for master, instance in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        instance = instance.lstrip("\\")
        cell = CELL.match(master)
        if MACRO.match(master):
            macros += 1
            units[unit_of(instance)] += 1
        elif cell and master in physical:
            physical_flavors[FLAVOR[cell.group(2)]] += 1
        elif cell:
            flavors[FLAVOR[cell.group(2)]] += 1
            units[unit_of(instance)] += 1
        else:
            unknown[master] += 1

    total = sum(flavors.values())
    print(f"check_vt_mix: {args.netlist}")
    for unit, count in sorted(units.items()):
        print(f"  {unit:<24} {count:8d}")
    print(f"  {'logic cells':<24} {total:8d}")
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavors[flavor]:
            print(f"  {flavor:<24} {flavors[flavor]:8d}  {100.0 * flavors[flavor] / total:5.1f}%")
    split = ", ".join(f"{count} {flavor}" for flavor, count in sorted(physical_flavors.items()))
    print(f"  {'fill, decap and tap':<24} {sum(physical_flavors.values()):8d}" + (f"  {split}" if split else ""))
    print(f"  {'macros':<24} {macros:8d}")

    # Judge the SLVT share of the logic cells
    # Fill, decap and tap cells have no logic and follow the fill step's choice,
    # so they are left out of the share, as are the macros.
    if unknown:
        master, count = unknown.most_common(1)[0]
        print(f"check_vt_mix: FAIL, {sum(unknown.values())} instances of cells outside the ASAP7 "
              f"libraries, such as {count} of {master}")
        return 1
    if total == 0:
        print(f"check_vt_mix: FAIL, no standard cells in {args.netlist}")
        return 1
    slvt_pct = 100.0 * flavors["SLVT"] / total
    if slvt_pct > args.max_slvt_pct:
        print(f"check_vt_mix: FAIL, SLVT is {slvt_pct:.1f}% of {total} logic cells, "
              f"above {args.max_slvt_pct:g}%")
        return 1
    print(f"check_vt_mix: PASS, SLVT is {slvt_pct:.1f}% of {total} logic cells "
          f"(limit {args.max_slvt_pct:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
