#!/usr/bin/env python3
# Case files against a table-driven scan

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.cases import CASE_NAMES, CASES_DIR  # noqa: E402
from model.inflate import inflate_beats  # noqa: E402
from model.records import body_records, describe  # noqa: E402


def read_hex(path, digits):
    lines = path.read_text().split("\n")
    if lines[-1] == "":
        lines.pop()
    for line in lines:
        if len(line) != digits or any(c not in "0123456789abcdef"
                                      for c in line):
            raise ValueError(f"{path.name}: bad line {line!r}")
    values = [int(line, 16) for line in lines]
    if values[0] != len(values) - 1:
        raise ValueError(f"{path.name}: count {values[0]} but "
                         f"{len(values) - 1} lines")
    return values[1:]


class Tables:
    """Tables as the engine holds them after the configuration writes."""

    def __init__(self, writes):
        self.classes = [None] * 256
        self.rows = {}
        self.entries = {}
        self.mark_depth = 1
        staged = {}
        order = []
        for value in writes:
            address, data = value >> 32, value & 0xFFFFFFFF
            if 0x1000 <= address < 0x1400:
                self.classes[(address - 0x1000) // 4] = data & 0x1F
                order.append("class")
            elif 0x4000 <= address < 0x8000:
                row, word = divmod(address - 0x4000, 32)
                staged[word // 4] = data
                if word == 28:
                    if sorted(staged) != list(range(8)):
                        raise ValueError(f"row {row} written partly")
                    self.rows[row] = sum(staged[w] << (32 * w)
                                         for w in range(8))
                    staged = {}
                order.append("row")
            elif 0x2000 <= address < 0x2800:
                entry, word = divmod(address - 0x2000, 8)
                staged[word // 4] = data
                if word == 4:
                    self.entries[entry] = staged[0] | staged[1] << 32
                    staged = {}
                order.append("entry")
            elif address == 0x0008:
                self.mark_depth = data & 0x3F
                order.append("mark_depth")
            elif address == 0x000C:
                order.append("tables")
            elif address == 0x0000:
                order.append("ctrl")
            else:
                raise ValueError(f"write to 0x{address:04x}")

        # check the load order and completeness
        if None in self.classes:
            raise ValueError("class table not loaded whole")
        if order[-3:] != ["mark_depth", "tables", "ctrl"] \
                or writes[-1] & 0xFFFFFFFF != 1:
            raise ValueError("MARK_DEPTH, TABLES and CTRL not last")
        if 0 not in self.rows:
            raise ValueError("state 0 not loaded")

    def pattern_list(self, pointer):
        ids = []
        entry = pointer
        while True:
            word = self.entries[entry]
            ids += [(word >> (16 * slot)) & 0xFFFF
                    for slot in range((word >> 48) & 3)]
            if not word >> 63:
                return ids
            entry = (entry + 1) % 256

    def scan(self, data):
        matches = []
        state = 0
        for offset, byte in enumerate(data):
            cls = self.classes[byte]
            row = self.rows[state]
            state = 0 if cls >= 24 else (row >> (9 * cls)) & 0x1FF
            row = self.rows[state]
            if row >> 230 & 1:
                for pid in self.pattern_list(row >> 222 & 0xFF):
                    matches.append((offset, pid))
        return matches


def bodies(beats):
    body = []
    for value in beats:
        body.append(value)
        if value >> 72 & 1:
            yield body
            body = []
    if body:
        raise ValueError("last body has no tlast")


def check_case(folder, name):
    tables = Tables(read_hex(folder / f"{name}.config.hex", 12))
    beats = read_hex(folder / f"{name}.in.hex", 24)
    expected = read_hex(folder / f"{name}.out.hex", 17)
    lengths = read_hex(folder / f"{name}.count.hex", 8)

    records = []
    seen_lengths = []
    for body in bodies(beats):
        user = body[0] >> 73 & 0x1FFFF
        pairs = [((value & ((1 << 64) - 1)).to_bytes(8, "little"),
                  value >> 64 & 0xFF) for value in body]
        result = inflate_beats(pairs, bool(user >> 16))
        records += body_records(user & 0xFFFF, tables.scan(result.data),
                                result.status, len(result.data))
        seen_lengths.append(len(result.data))

    problems = []
    if seen_lengths != lengths:
        problems.append("inflated lengths differ from the count file")
    for index, (want, got) in enumerate(zip(expected, records)):
        if want != got:
            problems.append(f"record {index}: file {describe(want)}, "
                            f"tables {describe(got)}")
            break
    if len(expected) != len(records):
        problems.append(f"{len(expected)} records in the file, "
                        f"{len(records)} from the tables")
    status = "ok" if not problems else "FAIL"
    print(f"{name}: {len(seen_lengths)} bodies, {len(beats)} beats, "
          f"{len(records)} records, {len(tables.rows)} states, "
          f"{sum(lengths)} bytes: {status}")
    for problem in problems:
        print(f"  {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser(
        description="Decode the case files and recompute their records.")
    parser.add_argument("--dir", type=Path, default=CASES_DIR)
    args = parser.parse_args()
    failed = [name for name in CASE_NAMES if not check_case(args.dir, name)]
    if failed:
        print(f"FAIL: {', '.join(failed)}")
        return 1
    print("PASS: every case file decodes to its expected records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
