#!/usr/bin/env python3
# Design description of a speed grade: the 1.1 sources' description at the grade's period

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design description of the 1.1 sources")
parser.add_argument("--period-ns", required=True, type=float)
parser.add_argument("--flow-config", required=True, help="the grade's layout settings")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

clocks = design["clocks"]
if len(clocks) != 1 or clocks[0]["port"] != "clk":
    raise SystemExit(f"grade: expected one clock, clk, in {args.design}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns
design["flow"]["config"] = args.flow_config
design["flow"]["sdc"] = [args.sdc]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"grade: design description {args.out}, clk at {args.period_ns} ns")
