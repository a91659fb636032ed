#!/usr/bin/env python3
# Automaton compiler against a naive search

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.automaton import Automaton  # noqa: E402
from model.scanner import full_scan  # noqa: E402


def naive(data, patterns, ids, mark_depth):
    """Matches and marks by direct comparison at every offset."""
    prefixes = {p[:n] for p in patterns for n in range(1, len(p) + 1)}
    matches = []
    marks = bytearray(len(data))
    for end in range(1, len(data) + 1):
        found = []
        for pattern, pid in zip(patterns, ids):
            if data[:end].endswith(pattern):
                found.append((len(pattern), pid))

        # own patterns first, then shorter suffixes, list order within one
        found.sort(key=lambda item: -item[0])
        matches += [(end - 1, pid) for _, pid in found]
        depth = max((n for n in range(1, min(32, end) + 1)
                     if data[end - n:end] in prefixes), default=0)
        marks[end - 1] = depth >= mark_depth
    return matches, marks


def refused(patterns, **options):
    try:
        Automaton(patterns, **options)
    except ValueError:
        return True
    return False


def main():
    rng = random.Random(3)
    failures = 0

    # check the limits
    limits = {
        "pattern of 33 bytes": refused([b"a" * 33]),
        "empty pattern": refused([b""]),
        "24 pattern bytes with a row class for the rest":
            refused([bytes(range(65, 89))]),
        "24 pattern bytes with class 31 for the rest":
            not refused([bytes(range(65, 89))], other_class=31),
        "513 states": refused([bytes([65 + i]) + b"z" * 31
                               for i in range(16)]),
        "512 states": not refused([bytes([65 + i]) + b"z" * 31
                                   for i in range(15)] + [b"P" + b"z" * 30]),
        "more than 256 pattern entries":
            refused([b"z" * n for n in range(1, 33)] * 8),
        "ID above 16 bits": refused([b"ab"], ids=[0x10000]),
    }
    for name, good in limits.items():
        print(f"limit, {name}: {'ok' if good else 'FAIL'}")
        failures += not good

    # compare with a naive search
    for trial in range(200):
        letters = b"abcd"[:rng.randint(1, 4)] + b"xy"
        patterns = [bytes(rng.choice(letters)
                          for _ in range(rng.choice((1, 2, 3, 5, 8, 32))))
                    for _ in range(rng.randint(1, 8))]
        ids = [rng.randrange(0x10000) for _ in patterns]
        automaton = Automaton(patterns, ids=ids,
                              table_base=rng.randrange(256))
        mark_depth = rng.randint(1, automaton.shortest)
        data = bytes(rng.choice(letters + b"-") for _ in range(300))
        result = full_scan(data, automaton, mark_depth)
        matches, marks = naive(data, patterns, ids, mark_depth)
        tables = all(automaton.list_from_table(s) == automaton.outputs[s]
                     for s in range(automaton.states))
        good = result.matches == matches and result.marks == marks and tables
        failures += not good
        if not good or trial % 50 == 49:
            print(f"trial {trial + 1}: {len(patterns)} patterns, "
                  f"{automaton.states} states: {'ok' if good else 'FAIL'}")

    if failures:
        print(f"FAIL: {failures} checks")
        return 1
    print("PASS: the automaton agrees with a naive search")
    return 0


if __name__ == "__main__":
    sys.exit(main())
