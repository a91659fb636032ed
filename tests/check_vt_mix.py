#!/usr/bin/env python3
# Cells by unit and threshold voltage

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+?)_ASAP7_75t_(L|R|SL|SRAM)\s+\\?(\S+)\s*\(", re.M)
MACRO = re.compile(r"^\s*(fakeram\w*)\s+\\?(\S+)\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOR = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def unit_of(instance):
    # flat names start with the unit's instance, joined by a dot or a slash
    head = re.split(r"[./]", instance, maxsplit=1)
    return head[0] if len(head) > 1 and head[0].startswith("u_") else "pme"


def main():
    parser = argparse.ArgumentParser(description="Count cells by unit and threshold voltage.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    text = open(args.netlist).read()
    units = collections.Counter()
    flavors = collections.Counter()
    for base, flavor, instance in CELL.findall(text):
        if base.startswith(PHYSICAL):
            continue
        units[unit_of(instance)] += 1
        flavors[FLAVOR[flavor]] += 1
    for macro, instance in MACRO.findall(text):
        units[unit_of(instance)] += 1

    total = sum(flavors.values())
    if total == 0:
        print(f"check_vt_mix: no standard cells in {args.netlist}")
        return 1

    print(f"check_vt_mix: {args.netlist}")
    for unit, count in sorted(units.items()):
        print(f"  {unit:<24} {count:8d}")
    print(f"  {'all cells':<24} {total:8d}")
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavors[flavor]:
            print(f"  {flavor:<24} {flavors[flavor]:8d}  {100.0 * flavors[flavor] / total:5.1f}%")

    slvt_pct = 100.0 * flavors["SLVT"] / total
    if slvt_pct > args.max_slvt_pct:
        print(f"check_vt_mix: FAIL, SLVT is {slvt_pct:.1f}% of cells, above {args.max_slvt_pct:g}%")
        return 1
    print(f"check_vt_mix: PASS, SLVT is {slvt_pct:.1f}% of cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
