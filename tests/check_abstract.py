#!/usr/bin/env python3
# Compare an abstract LEF with the abstract of the layout whose slot it takes

import argparse
import difflib
import sys


def read(path):
    with open(path) as handle:
        return handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract to check")
    parser.add_argument("--reference", required=True, help="the abstract that it must equal")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"abstract {args.lef}", f"reference {args.reference}"]
    try:
        ours = read(args.lef)
        theirs = read(args.reference)
    except OSError as error:
        lines += [f"abstract: no readable abstract: {error}", "FAIL"]
        ours = theirs = None
    if ours is not None:
        pins = sum(1 for line in ours if line.startswith("  PIN "))
        rects = sum(1 for line in ours if line.strip().startswith("RECT"))
        lines.append(f"abstract: {len(ours)} lines, {pins} pins, {rects} rectangles; reference {len(theirs)} lines")
        if not ours or not any(line.startswith("MACRO ") for line in ours):
            lines += ["abstract: no MACRO in the abstract", "FAIL"]
        else:
            diff = list(difflib.unified_diff(theirs, ours, "reference", "abstract", n=0, lineterm=""))
            changed = sum(1 for line in diff if line[:1] in "+-" and not line.startswith(("+++", "---")))
            if changed:
                lines.append(f"abstract: {changed} lines differ from the reference, the first:")
                lines += ["  " + line for line in diff[:40]]
                lines.append("FAIL")
            else:
                lines += ["abstract: equal to the reference, line for line", "PASS"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if lines[-1] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
