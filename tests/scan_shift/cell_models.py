#!/usr/bin/env python3
"""Combinational ASAP7 cell models for netlist simulation"""

import argparse
import os
import pathlib
import re
import sys

GROUPS = ("AO", "OA", "SIMPLE", "INVBUF")
VTS = ("R", "L", "SL")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def physical_cells(lef_paths):
    """Return the fill, decap and tap cells of the kit with their signal pins."""
    cells = {}
    for path in lef_paths:
        macro = cell_class = pin = None
        pins = []
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, cell_class, pins = words[1], "", []
            elif macro and words[0] == "CLASS":
                cell_class = " ".join(words[1:])
            elif macro and words[0] == "PIN":
                pin = [words[1], "input", True]
                pins.append(pin)
            elif pin and words[0] == "DIRECTION":
                pin[1] = {"OUTPUT": "output", "INOUT": "inout"}.get(words[1], "input")
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin[2] = False
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    if cell_class.startswith(PHYSICAL_CLASSES):
                        cells[macro] = [(name, direction) for name, direction, signal in pins if signal]
                    macro = None
                elif pin and words[1] == pin[0]:
                    pin = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="model file to write")
    args = parser.parse_args()

    # Find the kit's RVT models
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("cell models: FLOW_HOME is not set")
    platform = pathlib.Path(flow_home) / "platforms/asap7"
    folder = platform / "verilog/stdcell"
    sources = []
    for group in GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not found:
            sys.exit(f"cell models: no {group} models in {folder}")
        sources.append(found[-1])

    # Copy them once for each threshold voltage
    text = "".join(source.read_text() for source in sources)
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with output.open("w") as handle:
        for vt in VTS:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))

        # Give every physical-only cell of the libraries an empty model
        # The routed netlist lists fill, decap and tap cells, and a cell without
        # a model stops the simulator.
        lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
        physical = physical_cells(lefs)
        if not physical:
            sys.exit(f"cell models: no fill or tap cells in {platform / 'lef'}")
        for name, pins in sorted(physical.items()):
            ports = ", ".join(f"{direction} {pin}" for pin, direction in pins)
            handle.write(f"module {name} ({ports});\nendmodule\n")
    count = len(re.findall(r"^module ", text, re.M))
    print(f"cell models: {count} cells in {len(VTS)} threshold voltages and "
          f"{len(physical)} physical-only cells to {output}")


if __name__ == "__main__":
    main()
