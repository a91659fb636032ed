#!/usr/bin/env python3
# Design description of the patched sources

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--sources", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(os.path.join(args.sources, "design.json")) as handle:
    design = json.load(handle)


def moved(path):
    return os.path.join(args.sources, path)


# Point the sources, the bench and the model at the patched copy
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco: design description {args.out}, {len(design['files'])} RTL files from {args.sources}")
