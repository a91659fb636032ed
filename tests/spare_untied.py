#!/usr/bin/env python3
"""Untied spare flop for the scan and floorplan checks"""

import argparse
import pathlib
import re
import sys


def untie_netlist(text, flop, pin, tie_net, net):
    """Move one pin of a spare flop from its tie net onto another net of a netlist."""
    match = re.search(rf"^\s*\w+\s+{re.escape(flop)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not match:
        raise ValueError(f"no instance {flop}")
    body = match.group(0)
    connection = re.compile(rf"\.{pin}\s*\(\s*{re.escape(tie_net)}\s*\)")
    if not connection.search(body):
        raise ValueError(f"{flop}/{pin} is not on {tie_net}")
    if not re.search(rf"^\s*(wire|input|output)\b[^;]*[\s,]{re.escape(net)}\s*[,;]", text, re.M):
        raise ValueError(f"no net {net}")
    return text[:match.start()] + connection.sub(f".{pin}({net})", body) + text[match.end():]


def untie_def(text, flop, pin, tie_net, net):
    """Move one pin of a spare flop from its tie net onto another net of a DEF."""
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError("no NETS section")
    nets = text[start:end]
    terminal = f"( {flop} {pin} )"
    tie = re.search(rf"^\s*- {re.escape(tie_net)}\s.*?;", nets, re.M | re.S)
    if not tie or terminal not in tie.group(0).split("+")[0]:
        raise ValueError(f"{flop}/{pin} is not on {tie_net}")
    nets = nets[:tie.start()] + tie.group(0).replace(" " + terminal, "", 1) + nets[tie.end():]
    target = re.search(rf"^(\s*- {re.escape(net)})\s", nets, re.M)
    if not target:
        raise ValueError(f"no net {net}")
    nets = nets[:target.end(1)] + " " + terminal + nets[target.end(1):]
    return text[:start] + nets + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="netlists (.v) and DEF files (.def) to copy")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--flop", default="spare_g000_sdf0")
    parser.add_argument("--pin", default="CLK", choices=("CLK", "D", "SE", "SI"))
    parser.add_argument("--net", default="scan_en", help="the net that takes the pin")
    args = parser.parse_args()

    group = re.match(r"spare_g\d{3}_", args.flop)
    if not group:
        sys.exit(f"spare untied: FAIL, {args.flop} is not a spare cell")
    tie_net = group.group(0) + "lo"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write each copy with the pin moved
    for name in args.files:
        path = pathlib.Path(name)
        untie = {".v": untie_netlist, ".def": untie_def}.get(path.suffix)
        if untie is None:
            sys.exit(f"spare untied: FAIL, {path} is neither a netlist nor a DEF")
        try:
            text = untie(path.read_text(), args.flop, args.pin, tie_net, args.net)
        except (OSError, ValueError) as error:
            sys.exit(f"spare untied: FAIL, {path}: {error}")
        copy = out / path.name
        copy.write_text(text)
        print(f"spare untied: {copy}, {args.flop}/{args.pin} moved from {tie_net} to {args.net}")


if __name__ == "__main__":
    main()
