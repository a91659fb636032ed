#!/usr/bin/env python3
"""ECO note of the limit-hit change for chip integration"""

import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--used", required=True, help="used spares, as the stage writes them")
parser.add_argument("--stage-report", required=True, help="the stage's report")
parser.add_argument("--masks", required=True, help="the mask list report")
parser.add_argument("--slack", required=True, help="slack at the changed pins, base and change")
parser.add_argument("--signoff", required=True, help="the change's sign-off run folder")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"eco note: no {what} at {path}")
    with open(path) as handle:
        return handle.read()


# Used spares
with open(args.used) as handle:
    used = list(csv.DictReader(handle))
if not used:
    sys.exit(f"eco note: no used spares in {args.used}")

# Touched nets and the cell counts of the stage
stage = read(args.stage_report, "stage report").splitlines()
touched = [line.split()[1] for line in stage if line.startswith("touched ")]
summary = [line[len("note summary: "):] for line in stage if line.startswith("note summary: ")]
if not touched or not summary:
    sys.exit(f"eco note: the stage report {args.stage_report} has no touched nets or summary")

masks = read(args.masks, "mask list").rstrip("\n")
slack = read(args.slack, "slack report").rstrip("\n")
verdict = read(os.path.join(args.signoff, "report.json"), "sign-off report")
if '"verdict"' not in verdict:
    sys.exit(f"eco note: no verdict in {args.signoff}/report.json")


def block(text):
    return "\n".join("   " + line if line else "" for line in text.splitlines())


lines = [
    "Release 1.4 ECO note: limit-hit flag",
    "=====================================",
    "",
    "Release 1.4 is the release 1.3 layout with one function change made in the",
    "metal and via layers alone. STATUS bit 6, LIMIT_HIT, reads 1 once the match",
    "limit has dropped a match record since the last core reset or CLEAR_COUNTERS",
    "write (interface specification, Match limit). The ports, pins, abstract and",
    "every cell of release 1.3 are unchanged; the base layers are reused as they are.",
    "",
    "Cells",
    "-----",
    "",
    "Two spare cells of the 1.3 field are connected. No cell is added, removed,",
    f"resized or moved ({summary[-1]}).",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Spare",
    "     - Master",
    "     - Role",
    "     - Pins",
]
for row in used:
    lines += [
        f"   * - ``{row['instance']}``",
        f"     - {row['master']}",
        f"     - {row['role']}",
        f"     - {', '.join('``' + pair + '``' for pair in row['connections'].split(';'))}",
    ]
lines += [
    "",
    "Nets",
    "----",
    "",
    f"The stage routed these {len(touched)} nets again:",
    "",
]
lines += [f"- ``{name}``" for name in touched]
lines += [
    "",
    "Masks",
    "-----",
    "",
    "::",
    "",
    block(masks),
    "",
    "Timing at the changed pins",
    "--------------------------",
    "",
    "Setup and hold slack in ps of each mode, on release 1.3 and on release 1.4",
    "(a dash where the pin was not timed, as on a tied spare)::",
    "",
    block(slack),
    "",
]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines))
print(f"eco note: {args.out}, {len(used)} spares, {len(touched)} nets")
