#!/usr/bin/env python3
"""Slack of two sign-off runs side by side"""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="report.json of the base's sign-off run")
parser.add_argument("--after", required=True, help="report.json of the change's sign-off run")
parser.add_argument("--move-ps", type=float, default=2.0, help="moves larger than this are marked")
parser.add_argument("--out", required=True)
args = parser.parse_args()

SLACK = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least 0\), (.*)$")


# Read the slack items of a run: name -> (ns, path)
def slack_items(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    check = checks.get("slack") if isinstance(checks, dict) else None
    if check is None or not check.get("items"):
        raise SystemExit(f"slack compare: no slack items in {path}")
    items = {}
    for item in check["items"]:
        match = SLACK.match(item.get("text", ""))
        if not match:
            raise SystemExit(f"slack compare: unread slack item {item.get('name')} in {path}: {item.get('text')}")
        items[item["name"]] = (float(match.group(1)), match.group(2))
    return items


before = slack_items(args.before)
after = slack_items(args.after)
if set(before) != set(after):
    missing = sorted(set(before) ^ set(after))
    raise SystemExit(f"slack compare: the runs time different items: {', '.join(missing)}")

lines = [f"{'item':28} {'before ps':>10} {'after ps':>10} {'move ps':>8}  path after (path before where it differs)"]
moves = 0
for name in sorted(before):
    ns_before, path_before = before[name]
    ns_after, path_after = after[name]
    move = (ns_after - ns_before) * 1000
    mark = "*" if abs(move) > args.move_ps else " "
    moves += mark == "*"
    text = path_after if path_after == path_before else f"{path_after} (was {path_before})"
    lines.append(f"{name:28} {ns_before * 1000:10.1f} {ns_after * 1000:10.1f} {move:+8.1f}{mark} {text}")
lines.append(f"slack compare: {len(before)} items, {moves} moved by more than {args.move_ps:g} ps (marked *)")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0)
