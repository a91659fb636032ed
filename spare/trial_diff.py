#!/usr/bin/env python3
# Wiring changes between two routed DEF files

import argparse
import hashlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--trial", required=True)
parser.add_argument("--trial-report", required=True, help="the stage's report, with its touched nets")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_def(path, keep=None):
    """Return, for each net, its pins and its wire segments (hashed unless kept),
    and a digest of the components and of the special nets."""
    nets = {}
    components = hashlib.sha256()
    special = hashlib.sha256()
    section = None
    text = []
    with open(path) as file:
        for line in file:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("NETS", "SPECIALNETS", "COMPONENTS"):
                section = word
                continue
            if word == "END":
                section = None
                continue
            if section == "COMPONENTS":
                components.update(line.encode())
            elif section == "SPECIALNETS":
                special.update(line.encode())
            elif section == "NETS":
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    name, pins, segments = parse_net(" ".join(text))
                    text = []
                    if keep is None or name in keep:
                        nets[name] = (pins, segments)
                    else:
                        nets[name] = (pins, hashlib.sha256("\n".join(segments).encode()).hexdigest())
    if section is not None or text:
        raise SystemExit(f"trial_diff: {path} ends inside a section")
    return nets, components.hexdigest(), special.hexdigest()


def parse_net(text):
    head, _, rest = text.partition(" + ")
    fields = head.split()
    if not fields or fields[0] != "-":
        raise SystemExit(f"trial_diff: can't read net line: {text[:80]}")
    name = fields[1]
    pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", " ".join(fields[2:]))))
    segments = []
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?: \+ (?!ROUTED|FIXED|COVER)\w+|;$)", "+ " + rest)
    if routed:
        for part in re.split(r" NEW ", routed.group(1)):
            segments.append(" ".join(part.split()))
    return name, pins, tuple(sorted(segments))


touched = set()
with open(args.trial_report) as file:
    for line in file:
        fields = line.split()
        if fields and fields[0] == "touched":
            touched.add(fields[1])
if not touched:
    raise SystemExit(f"trial_diff: no touched nets in {args.trial_report}")

print(f"trial_diff: reading {args.base}")
base, base_components, base_special = read_def(args.base)
print(f"trial_diff: reading {args.trial}")
trial, trial_components, trial_special = read_def(args.trial)

# Sort the nets by what changed
new = sorted(set(trial) - set(base))
gone = sorted(set(base) - set(trial))
changed = sorted(name for name in set(base) & set(trial) if base[name] != trial[name])
repinned = [name for name in changed if base[name][0] != trial[name][0]]
rewired = [name for name in changed if base[name][0] == trial[name][0]]
others = [name for name in new + changed if name not in touched]
missed = sorted(touched - set(new) - set(changed))

# Count the segments that each changed net lost and gained
keep = set(changed) | set(new)
base_detail, _, _ = read_def(args.base, keep)
trial_detail, _, _ = read_def(args.trial, keep)
lines = []
lines.append(f"base {args.base}: {len(base)} nets")
lines.append(f"trial {args.trial}: {len(trial)} nets")
lines.append(f"components {'unchanged' if base_components == trial_components else 'CHANGED'}")
lines.append(f"special nets {'unchanged' if base_special == trial_special else 'CHANGED'}")
lines.append(f"nets new {len(new)}, removed {len(gone)}, with new pins {len(repinned)}, rewired with the same pins {len(rewired)}")
lines.append(f"nets whose wiring changed {len(new) + len(changed)}, of which touched by the stage {len(new) + len(changed) - len(others)}, others {len(others)}")
lines.append(f"touched nets without a change {len(missed)}")
for name in new:
    lines.append(f"new {name} {'touched' if name in touched else 'other'} segments +{len(trial_detail[name][1])}")
for name in gone:
    lines.append(f"removed {name}")
for name in changed:
    before = set(base_detail[name][1])
    after = set(trial_detail[name][1])
    kind = "pins" if name in repinned else "wires"
    lines.append(f"changed {name} {'touched' if name in touched else 'other'} {kind} segments "
                 f"-{len(before - after)} +{len(after - before)} of {len(before)}")
for name in missed:
    lines.append(f"unchanged touched {name}")
with open(args.out, "w") as file:
    file.write("\n".join(lines) + "\n")
for line in lines[:7]:
    print(f"trial_diff: {line}")
print(f"trial_diff: every net in {args.out}")
