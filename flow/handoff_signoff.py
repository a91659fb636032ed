#!/usr/bin/env python3
"""Power and supply drop reports from a sign-off run"""

import argparse
import csv
import hashlib
import json
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def unit_of(instance):
    return instance.split(".")[0] if "." in instance else "top level"


def check_of(report, name):
    check = report.get("checks", {}).get(name)
    if not check or check.get("status") in (None, "not run") or not check.get("figures"):
        fail(f"the run has no figures from its {name} check")
    return check


def figure(check, name):
    try:
        return float(check["figures"][name]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"the run's figure {name} is missing")


def header(title, run, report, layout):
    return [
        f"pme {title}, from sign-off run {run.name}",
        f"run     {run.resolve()} (verdict {report.get('verdict', 'none')})",
        f"layout  {layout}",
        "",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF of the hand-off database")
    parser.add_argument("--power", type=Path, required=True, help="power report to write")
    parser.add_argument("--ir", type=Path, required=True, help="supply drop report to write")
    args = parser.parse_args()

    # Read the run and hold it to the hand-off layout
    try:
        report = json.loads((args.run / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.run / 'report.json'}: {error}")
    if not args.def_file.is_file():
        fail(f"cannot read {args.def_file}")
    # An ECO's run also reads the start of its frozen table, so take the DEF
    # of the run's layout, which lies in the hand-off DEF's variant folder
    run_defs = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if len(run_defs) > 1:
        tail = "/".join(args.def_file.resolve().parts[-2:])
        run_defs = {name: digest for name, digest in run_defs.items() if name.endswith(tail)}
    if len(run_defs) != 1:
        fail(f"the run names {len(run_defs)} DEF files of this layout among its inputs")
    run_def, run_digest = next(iter(run_defs.items()))
    if sha256(args.def_file) != run_digest:
        fail(f"the run judged another layout: its {run_def} is not {args.def_file}")
    layout = f"{run_def}, sha256 {run_digest[:16]}, the same DEF as {args.def_file}"
    print(f"handoff: sign-off run {args.run.name} judged {args.def_file}")

    # Split the power by component, group and unit
    power = check_of(report, "power")
    total = figure(power, "power_mw")
    totals = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    per_instance = defaultdict(float)
    try:
        with open(args.run / "power" / "instances.tsv", newline="") as file:
            for row in csv.DictReader(file, delimiter="\t"):
                per_instance[unit_of(row["instance"])] += float(row["total_w"]) * 1e3
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the run's power/instances.tsv: {error}")
    components = {name: figure(power, f"{name}_power_mw") for name in ("internal", "switching", "leakage")}
    groups = {name: figure(power, f"{name}_power_mw")
              for name in ("clock", "sequential", "combinational", "macro", "pad")}

    lines = header("power at the peak workload", args.run, report, layout)
    lines += [f"check   power {power['status']}: {totals[0] if totals else 'no total item'}",
              f"energy  {figure(power, 'workload_energy_nj'):.1f} nJ over {figure(power, 'workload_ns'):.1f} ns",
              *[f"note    {note}" for note in power.get("notes", [])],
              "",
              f"{'By component':<30} {'mW':>8}  share"]
    added = total - sum(components.values())
    for name, value in [*components.items(), ("added to the memories", added)]:
        lines.append(f"{name:<30} {value:8.2f} {100 * value / total:6.1f}%")
    lines += [f"{'total':<30} {total:8.2f}", "", f"{'By group':<30} {'mW':>8}  share"]
    for name, value in groups.items():
        lines.append(f"{name:<30} {value:8.2f} {100 * value / total:6.1f}%")
    lines += ["", "By unit, without the power added to the memories", f"{'unit':<30} {'mW':>8}  share"]
    for name, value in sorted(per_instance.items(), key=lambda item: -item[1]):
        lines.append(f"{name:<30} {value:8.2f} {100 * value / total:6.1f}%")
    args.power.write_text("\n".join(lines) + "\n")
    print(f"handoff: power {total:.2f} mW, written to {args.power}")

    # Take the drop on each rail from the run's voltages
    ir = check_of(report, "ir")
    nominal_mv = figure(ir, "ir_drop_mv") / figure(ir, "ir_drop_pct") * 100
    lines = header("static supply drop", args.run, report, layout)
    lines += [f"check   ir {ir['status']}",
              *[f"note    {note}" for note in ir.get("notes", [])],
              f"supply  {nominal_mv / 1000:.3f} V",
              ""]
    items = {item["name"].split("/", 1)[1]: item for item in ir.get("items", []) if item["name"].startswith("drop/")}
    if not items:
        fail("the run's ir check has no drop items")
    table = ["rail  pins      worst mV  worst %   mean mV  99th pct mV  sign-off item"]
    worst_cells = []
    for rail, item in items.items():
        pins = []
        try:
            with open(args.run / "ir" / f"{rail}.voltage.csv", newline="") as file:
                pins = [(float(row["Voltage"]) * 1e3, row["Instance"]) for row in csv.DictReader(file)]
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read the run's ir/{rail}.voltage.csv: {error}")
        if not pins:
            fail(f"the run's ir/{rail}.voltage.csv is empty")

        # A supply rail drops below the supply, a ground rail rises above zero
        supply = sum(millivolts for millivolts, _ in pins) / len(pins) > nominal_mv / 2
        voltages = [(nominal_mv - millivolts if supply else millivolts, name) for millivolts, name in pins]
        per_unit = defaultdict(float)
        for drop, name in voltages:
            per_unit[unit_of(name)] = max(per_unit[unit_of(name)], drop)
        voltages.sort()
        drops = [drop for drop, _ in voltages]
        worst = drops[-1]
        table.append(f"{rail:<5} {len(drops):<9} {worst:8.2f} {100 * worst / nominal_mv:8.3f} "
                     f"{sum(drops) / len(drops):9.2f} {drops[int(0.99 * (len(drops) - 1))]:12.2f}  "
                     f"{item['status']} {item['text']}")
        worst_cells.append(f"{rail}: " + ", ".join(f"{name} {drop:.2f}" for drop, name in voltages[-5:][::-1]))
        worst_cells.append(f"{rail} by unit: " + ", ".join(
            f"{name} {drop:.2f}" for name, drop in sorted(per_unit.items(), key=lambda unit: -unit[1])))
        print(f"handoff: {rail} drop {worst:.2f} mV ({100 * worst / nominal_mv:.3f}%)")
    lines += table
    lines += ["", "Worst instance pins and worst pin of each unit, mV", *worst_cells]
    args.ir.write_text("\n".join(lines) + "\n")
    print(f"handoff: supply drop written to {args.ir}")


if __name__ == "__main__":
    main()
