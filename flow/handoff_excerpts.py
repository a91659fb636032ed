#!/usr/bin/env python3
"""Hand-off report excerpts"""

import argparse
import re
import sys
from pathlib import Path

END_MARK = ".. end of the excerpts"


def fail(message):
    print(f"handoff-excerpts: FAIL {message}")
    sys.exit(1)


def read(folder, name):
    path = folder / name
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text().splitlines()


def section(lines, title):
    """Rows of the table under a title, up to the next blank line"""
    if title not in lines:
        fail(f"no section '{title}'")
    rows = []
    for line in lines[lines.index(title) + 1:]:
        if not line.strip():
            break
        rows.append(line)
    return rows


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def code(lines):
    return [".. code-block:: text", "", *[f"   {line}" for line in lines], ""]


def heading(title):
    return [title, "-" * len(title), ""]


def check_report(reports, work, name):
    """Lines of a check's report and whether it passed"""
    if (reports / name).is_file():
        return (reports / name).read_text().splitlines(), True
    if (work / name).is_file():
        return (work / name).read_text().splitlines(), False
    fail(f"the check {name} has no report in {reports} or {work}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    source = dict(line.split(" ", 1) for line in read(args.reports, "source.txt"))
    database, database_hash = source["database"].split(" sha256 ")
    run = Path(source["signoff"]).name
    commit, _, changes = source["commit"].partition(" ")
    out = ["Hand-off reports", "================", ""]
    out += [f"These are excerpts of the reports that ``make handoff`` wrote from the routed database "
            f"``{database}`` (sha256 ``{database_hash}``), with power and supply drop from sign-off run "
            f"``{run}``. The scripts were those of commit ``{commit}``{' ' + changes if changes else ''}. "
            f"``make handoff-excerpts`` writes this part again from the reports in ``{args.reports}/``.",
            ""]

    # Timing summaries
    out += heading("Timing")
    rows = []
    for mode in ("func", "shift"):
        for corner, check in (("ss", "setup"), ("ff", "hold")):
            lines = read(args.reports, f"timing_{mode}_{corner}.rpt")
            for row in section(lines, "Endpoints by capture clock")[1:]:
                clock, count, failing, worst, total = row.split()
                rows.append([mode, f"{check}, {corner.upper()}", f"``{clock}``", count, failing, worst, total])
    out += table(["Mode", "Check", "Capture clock", "Endpoints", "Failing", "Worst (ps)", "Total negative (ps)"],
                 rows)
    for corner, check in (("ss", "setup"), ("ff", "hold")):
        lines = read(args.reports, f"timing_func_{corner}.rpt")
        out += [f"Path groups, func, {check} at {corner.upper()}:", ""]
        out += code(section(lines, "Endpoints by path group"))
        starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
        paths = []
        for start, end in zip(starts, starts[1:] + [len(lines)]):
            slack = next(line for line in lines[start:end] if "slack (" in line)
            paths.append((float(slack.split()[0]), start, slack.strip()))
        slack, start, slack_line = min(paths)
        worst = [line for line in lines[start:start + 6] if re.match(r"(Startpoint|Endpoint|Path Group|\s{6,}\()", line)]
        out += [f"Worst path, func, {check} at {corner.upper()}:", ""]
        out += code([*worst, slack_line])

    # Port budgets
    out += heading("Ports")
    setup = {row.split()[0]: row.split() for row in section(read(args.reports, "ports_func_ss.rpt"),
                                                            "Worst port of each bus")[1:]}
    hold = {row.split()[0]: row.split() for row in section(read(args.reports, "ports_func_ff.rpt"),
                                                           "Worst port of each bus")[1:]}
    rows = [f"{'bus':<16} {'ports':>5} {'dir':<6} {'budget':>7} {'setup':>7} {'slack':>7} {'hold':>7} {'slack':>7}"]
    for name, row in setup.items():
        other = hold.get(name, [name, row[1], row[2], "-", "-", "-"])
        rows.append(f"{name:<16} {row[1]:>5} {row[2]:<6} {row[3]:>7} {row[4]:>7} {row[5]:>7} {other[4]:>7} {other[5]:>7}")
    out += ["The worst port of each bus in mode func, from ``ports_func_ss.rpt`` and ``ports_func_ff.rpt``, in ps. "
            "The budget is the input or output delay of the constraints, and the setup and hold columns give the "
            "pin time: the setup or hold time of an input, and the clock-to-output delay of an output.", ""]
    out += code(rows)
    worst = {}
    for corner in ("ss", "ff"):
        rows = section(read(args.reports, f"ports_shift_{corner}.rpt"), "Worst port of each bus")[1:]
        worst[corner] = min((float(row.split()[-1]), row.split()[0]) for row in rows)
    out += [f"In mode shift the least port slack is {worst['ss'][0]:.1f} ps for setup at SS (``{worst['ss'][1]}``) "
            f"and {worst['ff'][0]:.1f} ps for hold at FF (``{worst['ff'][1]}``).", ""]

    # Clock tree
    out += heading("Clocks")
    for corner in ("ss", "ff"):
        lines = read(args.reports, f"clocks_{corner}.rpt")
        kept = [line for line in lines if not line.startswith(("clock_report ", "macro ", "  earliest"))]
        out += [f"Clock sinks at {corner.upper()}, from ``clocks_{corner}.rpt``:", ""]
        out += code(kept)

    # Power and supply drop
    out += heading("Power and supply drop")
    lines = read(args.reports, "power.rpt")
    check_line = next(line for line in lines if line.startswith("check"))
    out += [f"Sign-off run ``{run}``: {check_line.split(':', 1)[1].strip()}.", ""]
    for title in ("By component", "By group"):
        rows = []
        for row in section(lines, next(line for line in lines if line.startswith(title))):
            if row.startswith("total"):
                rows.append(["total", row.split()[1], "100%"])
                continue
            *name, value, share = row.split()
            rows.append([" ".join(name), value, share])
        out += table([title.split()[1].capitalize(), "Power (mW)", "Share"], rows)
    lines = read(args.reports, "ir.rpt")
    rows = []
    for row in section(lines, next(line for line in lines if line.startswith("rail"))):
        rail, pins, worst, percent, mean, high = row.split()[:6]
        rows.append([rail, pins, worst, percent, mean, high])
    out += [f"Static drop from sign-off run ``{run}``:", ""]
    out += table(["Rail", "Cell pins", "Worst (mV)", "Worst (%)", "Mean (mV)", "99th percentile (mV)"], rows)

    # View checks
    out += heading("View checks")
    for name, title in (("view_check.rpt", "Abstract, timing views and netlists"),
                        ("arcs_ss.rpt", "Timing model at SS"), ("arcs_ff.rpt", "Timing model at FF"),
                        ("arcs_shift_ss.rpt", "Shift timing model at SS"),
                        ("arcs_shift_ff.rpt", "Shift timing model at FF")):
        lines, passed = check_report(args.reports, args.work, name)
        verdict = "passed" if passed else "failed"
        summary = [line for line in lines if line.strip() and not line.startswith("FAIL")]
        if name.startswith("arcs"):
            header = next(index for index, line in enumerate(summary) if line.startswith("kind "))
            summary = summary[:header - 1] + summary[header:header + 5]
        out += [f"{title} ({name}), {verdict}:", ""]
        out += code(summary + [line for line in lines if line.startswith("FAIL")])

    # Keep what follows the mark
    kept = []
    if args.out.is_file():
        previous = args.out.read_text().splitlines()
        if END_MARK in previous:
            kept = previous[previous.index(END_MARK) + 1:]
    args.out.write_text("\n".join(out + [END_MARK, *kept]).rstrip() + "\n")
    print(f"handoff-excerpts: wrote {args.out} from {args.reports}")


if __name__ == "__main__":
    main()
