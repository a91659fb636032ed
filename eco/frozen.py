#!/usr/bin/env python3
# Exceptions of the ECO's frozen table

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--eco-report", required=True)
parser.add_argument("--cones-report", required=True)
parser.add_argument("--config", required=True)
args = parser.parse_args()

removed = []
for line in open(args.eco_report):
    if line.startswith("removed "):
        removed.append(line.split()[1])
added = []
for line in open(args.cones_report):
    if line.startswith("new ") and " clock " in line:
        added.append(line.split()[2])

# Write the names between the markers of the configuration
lines = ["  # written by eco/frozen.py from the ECO's reports; do not edit by hand"]
lines.append(f"  # {len(added)} new flops and clock gates, added sinks of the clock tree")
lines += [f'  "{name}",' for name in sorted(added)]
lines.append("  # leaf buffers that the ECO adds to the clock tree for groups of new flops")
lines.append('  "eco1_clock_leaf_*",')
lines.append(f"  # {len(removed)} cells removed by the sweep, which drove only the replaced cones")
lines += [f'  "{name}",' for name in sorted(removed)]
text = open(args.config).read()
pattern = re.compile(r"(except = \[\n)(.*?)(\n\])", re.S)
if not pattern.search(text):
    raise SystemExit(f"frozen: no except list in {args.config}")
text = pattern.sub(lambda m: m.group(1) + "\n".join(lines) + m.group(3), text, count=1)
open(args.config, "w").write(text)
print(f"frozen: {len(added)} added and {len(removed)} removed cells listed in {args.config}")
