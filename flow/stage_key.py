#!/usr/bin/env python3
# Content keys of the layout stages

import argparse
import glob
import hashlib
import os
import re
import sys
import time

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "finish"]

# Last section of the settings file that each stage owns
LAST_SECTION = {
    "synth": "Timing corners",
    "floorplan": "Power grid",
    "place": "Placement and scan",
    "cts": "Clock tree",
    "grt": "Routing",
    "route": "Routing",
    "finish": None,
}

# Stage that runs each PRE_ and POST_ hook of the flow
HOOK_STAGE = {
    "FLOORPLAN": "floorplan", "MACRO_PLACE": "floorplan", "TAPCELL": "floorplan", "PDN": "floorplan",
    "GLOBAL_PLACE_SKIP_IO": "place", "IO_PLACEMENT": "place", "GLOBAL_PLACE": "place",
    "RESIZE": "place", "DETAIL_PLACE": "place",
    "CTS": "cts",
    "GLOBAL_ROUTE": "grt",
    "DETAIL_ROUTE": "route", "FILLCELL": "route",
    "DENSITY_FILL": "finish", "FINAL_REPORT": "finish",
}

# Files each stage writes into results, logs and reports, and those it must leave
OUTPUTS = {
    "synth": ["1_*", "clock_period.txt", "mem*.json"],
    "floorplan": ["2_*", "power_sources.toml"],
    "place": ["3_*", "scan_chains.txt"],
    "cts": ["4_*"],
    "grt": ["5_1_*", "route.guide"],
    "route": ["5_2_*", "5_3_*", "5_route*"],
    "finish": ["6_*"],
}
REQUIRED = {
    "synth": ["1_synth.odb", "1_synth.sdc"],
    "floorplan": ["2_floorplan.odb", "2_floorplan.sdc"],
    "place": ["3_place.odb", "3_place.sdc"],
    "cts": ["4_cts.odb", "4_cts.sdc"],
    "grt": ["5_1_grt.odb"],
    "route": ["5_route.odb", "5_route.sdc"],
    "finish": ["6_final.odb", "6_final.sdc", "6_final.v", "6_final.gds"],
}

ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*)$")
REFERENCE = re.compile(r"\$[({](\w+)[)}]")
SOURCE = re.compile(r"^\s*source\s+(?:-\S+\s+)*(\S+)", re.M)
TCL_ENV = re.compile(r"\$(?:::)?env\((\w+)\)")

# Exit codes of a check; anything else is an error
KEEP = 0
RUN = 3


def sha(data):
    return hashlib.sha256(data).hexdigest()


def file_sha(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stage_of_stem(stem):
    # 5_1_grt belongs to global route, the other 5_ files to detailed route
    if stem.startswith("5_1_"):
        return "grt"
    return {"1": "synth", "2": "floorplan", "3": "place", "4": "cts", "5": "route", "6": "finish"}[stem[0]]


class Keys:
    def __init__(self, args):
        self.args = args
        self.root = os.path.dirname(os.path.dirname(os.path.abspath(args.config)))
        self.cache = {}
        self.read_settings()

    # Split the settings file into sections and resolve its variables
    def read_settings(self):
        blocks = open(self.args.config).read().split("\n\n")
        self.sections = []
        for block in blocks:
            lines = [line for line in block.splitlines() if line.strip()]
            if not lines or not lines[0].startswith("#"):
                continue
            names = [match.group(1) for match in map(ASSIGNMENT.match, self.logical_lines(block)) if match]
            if not names:
                continue
            title = lines[0].lstrip("#").strip()
            body = " ".join(line for line in lines if not line.lstrip().startswith("#"))
            body = body.replace("\\", " ")
            self.sections.append((title, " ".join(body.split()), names))

        self.owner = {}
        titles = [title for title, _, _ in self.sections]
        first = 0
        for stage in STAGES:
            last = LAST_SECTION[stage]
            if last is None:
                end = len(titles)
            elif last in titles:
                end = titles.index(last) + 1
            else:
                sys.exit(f"stage key: no section '{last}' in {self.args.config}")
            for title in titles[first:max(first, end)]:
                self.owner[title] = stage
            first = max(first, end)

        self.values = {"PROJECT_DIR": self.root}
        fixed = set(self.values)
        for line in self.logical_lines(open(self.args.config).read()):
            match = ASSIGNMENT.match(line)
            if not match or match.group(1) in fixed:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in self.values:
                continue
            if operator == "+=" and name in self.values:
                value = self.values[name] + " " + value
            self.values[name] = value
        for name in list(self.values):
            if name in os.environ and name not in fixed:
                self.values[name] = os.environ[name]

    @staticmethod
    def logical_lines(text):
        return text.replace("\\\n", " ").splitlines()

    def expand(self, value, depth=0):
        if depth > 10:
            return value
        expanded = REFERENCE.sub(lambda m: self.values.get(m.group(1), m.group(0)), value)
        return expanded if expanded == value else self.expand(expanded, depth + 1)

    def label(self, path):
        path = os.path.abspath(path)
        return os.path.relpath(path, self.root) if path.startswith(self.root + os.sep) else path

    # Hash a file and every file it sources
    def add_file(self, items, name, path, seen):
        path = os.path.abspath(path)
        if path in seen or os.path.isdir(path):
            return
        seen.add(path)
        if not os.path.isfile(path):
            items.append((f"{name} {self.label(path)}", "missing"))
            return
        items.append((f"{name} {self.label(path)}", file_sha(path)))
        if path.endswith((".tcl", ".sdc")):
            text = open(path, errors="replace").read()
            for target in SOURCE.findall(text):
                target = TCL_ENV.sub(lambda m: self.expand(self.values.get(m.group(1), m.group(0))), target)
                if "$" not in target:
                    self.add_file(items, "  sourced", target, seen)

    def variable_stage(self, name, section_stage):
        hook = re.match(r"^(?:PRE|POST)_(\w+)_TCL$", name)
        if hook and hook.group(1) in HOOK_STAGE:
            return HOOK_STAGE[hook.group(1)]
        return section_stage

    def flow_version(self):
        hasher = hashlib.sha256()
        home = self.args.flow_home
        platform = self.expand(self.values.get("PLATFORM", ""))
        paths = [os.path.join(home, "Makefile")]
        for folder in ("scripts", "util", os.path.join("platforms", platform, "openRoad")):
            for top, _, files in os.walk(os.path.join(home, folder)):
                paths += [os.path.join(top, file) for file in files]
        paths += glob.glob(os.path.join(home, "platforms", platform, "*"))
        for path in sorted(set(paths)):
            if os.path.isfile(path):
                hasher.update(os.path.relpath(path, home).encode() + b"\0" + open(path, "rb").read())
        return hasher.hexdigest()

    # Key of a stage: the stage before, its settings and the files they name
    def manifest(self, stage):
        if stage in self.cache:
            return self.cache[stage]
        items = []
        if stage.endswith(".def"):
            items.append((f"stage {stage_of_stem(stage)}", self.key(stage_of_stem(stage))))
            for script in self.args.script:
                self.add_file(items, "script", script, set())
        else:
            index = STAGES.index(stage)
            if index == 0:
                items.append(("flow scripts", self.flow_version()))
                if self.args.router:
                    items.append(("router", file_sha(self.args.router)))
            else:
                items.append((f"stage {STAGES[index - 1]}", self.key(STAGES[index - 1])))
            seen = set()
            for title, body, names in self.sections:
                section_stage = self.owner[title]
                if section_stage == stage:
                    overrides = [f"{name}={os.environ[name]}" for name in names if name in os.environ]
                    items.append((f"settings '{title}'", sha(" ".join([body] + overrides).encode())))
                for name in names:
                    if self.variable_stage(name, section_stage) != stage:
                        continue
                    for word in self.expand(self.values.get(name, "")).split():
                        if "/" in word and "$" not in word and not word.startswith("-"):
                            self.add_file(items, name, word, seen)
        self.cache[stage] = items
        return items

    def key(self, stage):
        return sha("\n".join(f"{label}\t{value}" for label, value in self.manifest(stage)).encode())

    # Paths of the files a stage leaves
    def outputs(self, stage):
        if stage.endswith(".def"):
            stem = stage[:-len(".def")]
            return [os.path.join(self.args.results, stem + ext) for ext in (".def", ".v")]
        paths = []
        for folder in (self.args.results, self.args.logs, self.args.reports):
            for pattern in OUTPUTS[stage]:
                paths += glob.glob(os.path.join(folder, pattern))
        return sorted(set(paths))

    def required(self, stage):
        if stage.endswith(".def"):
            return self.outputs(stage)
        return [os.path.join(self.args.results, name) for name in REQUIRED[stage]]

    # This stage and every later one, with the views written from each
    def later(self, stage):
        if stage.endswith(".def"):
            return [stage]
        first = STAGES.index(stage)
        stages = STAGES[first:]
        for path in glob.glob(os.path.join(self.args.keys, "*.def.key")):
            written = os.path.basename(path)[:-len(".key")]
            if STAGES.index(stage_of_stem(written)) >= first:
                stages.append(written)
        return stages


def read_key(path):
    if not os.path.isfile(path):
        return None, {}
    lines = open(path).read().splitlines()
    items = dict(line.rsplit("\t", 1) for line in lines[1:] if "\t" in line)
    return (lines[0] if lines else None), items


def write_key(path, key, items):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file:
        file.write(key + "\n")
        for label, value in items:
            file.write(f"{label}\t{value}\n")


def check(keys, stage):
    key = keys.key(stage)
    items = keys.manifest(stage)
    stored, stored_items = read_key(os.path.join(keys.args.keys, stage + ".key"))
    missing = [path for path in keys.required(stage) if not os.path.isfile(path)]

    if stored == key and not missing:
        # Give every file of the stage one time, later than any earlier stage's
        stamp = time.time_ns()
        for path in keys.outputs(stage):
            os.utime(path, ns=(stamp, stamp))
        print(f"layout: {stage} is current (key {key[:12]}), kept", flush=True)
        return KEEP

    if stored is None:
        reason = "no stored key"
    elif stored != key:
        now = dict(items)
        changed = [label.strip() for label in now if stored_items.get(label) != now[label]]
        changed += [label.strip() for label in stored_items if label not in now]
        reason = "changed: " + ", ".join(changed[:6]) + (f" and {len(changed) - 6} more" if len(changed) > 6 else "")
    else:
        reason = "missing " + ", ".join(os.path.basename(path) for path in missing)
    print(f"layout: {stage} runs ({reason})", flush=True)

    # Remove this stage's key and the files of this stage and every later one, so
    # that none is left stale. The later keys stay to name what changed.
    paths = {os.path.join(keys.args.keys, stage + ".key")}
    for later in keys.later(stage):
        paths.update(keys.outputs(later))
    for path in paths:
        if os.path.isfile(path):
            os.remove(path)
    write_key(os.path.join(keys.args.keys, stage + ".pending"), key, items)
    return RUN


def store(keys, stage):
    pending = os.path.join(keys.args.keys, stage + ".pending")
    missing = [path for path in keys.required(stage) if not os.path.isfile(path)]
    if missing:
        print(f"layout: {stage} left no {', '.join(os.path.basename(path) for path in missing)}")
        return 1
    if not os.path.isfile(pending):
        print(f"layout: {stage} has no pending key")
        return 1
    os.replace(pending, os.path.join(keys.args.keys, stage + ".key"))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Keep or rerun a layout stage by the content of its inputs.")
    parser.add_argument("action", choices=["check", "store", "key"])
    parser.add_argument("stage", help="a stage, or STEM.def for the views written from results/STEM.odb")
    parser.add_argument("--config", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--keys", required=True)
    parser.add_argument("--router", default="")
    parser.add_argument("--script", action="append", default=[])
    args = parser.parse_args()

    if not (args.stage in STAGES or re.match(r"^[1-6]_\w+\.def$", args.stage)):
        parser.error(f"unknown stage {args.stage}")
    keys = Keys(args)
    if args.action == "check":
        return check(keys, args.stage)
    if args.action == "store":
        return store(keys, args.stage)
    for label, value in keys.manifest(args.stage):
        print(f"{value[:16]}  {label}")
    print(f"{keys.key(args.stage)}  {args.stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
