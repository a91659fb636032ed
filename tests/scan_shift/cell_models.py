#!/usr/bin/env python3
"""Combinational ASAP7 cell models for netlist simulation"""

import argparse
import os
import pathlib
import re
import sys

GROUPS = ("AO", "OA", "SIMPLE", "INVBUF")
VTS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="model file to write")
    args = parser.parse_args()

    # find the kit's RVT models
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("cell models: FLOW_HOME is not set")
    folder = pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell"
    sources = []
    for group in GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not found:
            sys.exit(f"cell models: no {group} models in {folder}")
        sources.append(found[-1])
    sources.append(folder / "empty.v")

    # copy them once for each threshold voltage
    text = "".join(source.read_text() for source in sources)
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with output.open("w") as handle:
        for vt in VTS:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
    count = len(re.findall(r"^module ", text, re.M))
    print(f"cell models: {count} cells in {len(VTS)} threshold voltages to {output}")


if __name__ == "__main__":
    main()
