#!/usr/bin/env python3
# Skip rule against a full scan

import argparse
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.automaton import Automaton  # noqa: E402
from model.scanner import SKIP_RULES, full_scan, skip_scan  # noqa: E402

# Each entry drops conditions of the rule, to show that the test can fail.
BREAKS = {
    "head-end": {"head_end"},
    "short-copy": {"head_end", "length"},
    "head-mark": {"head_mark"},
    "source": {"source"},
}

LETTERS = b"abcdefgh"
NOISE = b"0123"
FILLER = b"0123456789-=+_*&^%$#@!~,.;:<>?/|" * 2


def pick_length(rng):
    roll = rng.random()
    if roll < 0.45:
        return rng.randint(32, 258)
    if roll < 0.7:
        return rng.randint(32, 66)
    if roll < 0.85:
        return rng.randint(3, 31)
    return 258


def pick_distance(rng, size, length, far):
    roll = rng.random()
    if far and roll < 0.5:
        return rng.randint(max(1, min(size, 32768) - 300), min(size, 32768))
    if roll < 0.3:
        return rng.randint(1, max(1, min(length - 1, size)))
    if roll < 0.6:
        return rng.randint(1, min(300, size))
    if roll < 0.95:
        return rng.randint(1, min(size, 32768))
    return min(size, 32768)


def random_body(rng, size, noise, far=False, sweep=None):
    data = bytearray()
    tokens = []
    letters = LETTERS[:rng.randint(2, len(LETTERS))]
    while len(data) < size or sweep:
        if len(data) < 2 or rng.random() < 0.3:
            for _ in range(rng.randint(1, 24)):
                pool = NOISE if rng.random() < noise else letters
                tokens.append((len(data), 1, 0))
                data.append(rng.choice(pool))
            continue
        length = sweep.pop() if sweep else pick_length(rng)
        distance = pick_distance(rng, len(data), length, far)
        tokens.append((len(data), length, distance))
        start = len(data) - distance
        for i in range(length):
            data.append(data[start + i])
    return bytes(data), tokens, letters


def random_patterns(rng, data, letters, share):
    patterns = []
    for _ in range(rng.randint(1, 12)):
        length = min(rng.choice((1, 2, 3, 4, 5, 6, 8, 12, 16, 24, 32)),
                     len(data))
        if rng.random() < share:
            start = rng.randrange(len(data) - length + 1)
            patterns.append(data[start:start + length])
        else:
            patterns.append(bytes(rng.choice(letters) for _ in range(length)))
    return patterns


def first_difference(full, skip):
    for i, (a, b) in enumerate(zip(full, skip)):
        if a != b:
            return i, a, b
    i = min(len(full), len(skip))
    return (i, full[i] if i < len(full) else None,
            skip[i] if i < len(skip) else None)


def compare(label, data, tokens, automaton, mark_depth, jump, rules, stats):
    full = full_scan(data, automaton, mark_depth)
    skip = skip_scan(data, tokens, automaton, mark_depth, jump, rules)
    stats["bodies"] += 1
    stats["bytes"] += len(data)
    stats["copies_skipped"] += len(skip.skips)
    for position, length, distance in skip.skips:
        stats["lengths"].add(length)
        stats["overlapping"] += distance < length
        lap = position // 32768
        stats["previous_lap"] += (position - distance) // 32768 < lap
    stats["bytes_skipped"] += skip.skipped
    problems = []
    if skip.matches != full.matches:
        index, expected, seen = first_difference(full.matches, skip.matches)
        problems.append(
            f"matches differ: full scan {len(full.matches)}, skip "
            f"{len(skip.matches)}, first difference at record {index}: "
            f"full {expected} skip {seen} (offset, pattern)")
    if skip.marks != full.marks:
        offset = next(i for i in range(len(data))
                      if skip.marks[i] != full.marks[i])
        problems.append(f"marks differ first at offset {offset}")
    if skip.state != full.state:
        problems.append(f"final state {skip.state}, full scan {full.state}")
    if skip.scanned + skip.skipped != len(data) and rules == SKIP_RULES:
        problems.append(f"scanned {skip.scanned} + skipped {skip.skipped} "
                        f"!= {len(data)}")
    for problem in problems:
        print(f"  FAIL {label}: {problem}")
    return not problems


def positioned(tokens):
    """Bytes and (position, length, distance) tokens of a token list."""
    data = bytearray()
    placed = []
    for token in tokens:
        if isinstance(token, int):
            placed.append((len(data), 1, 0))
            data.append(token)
            continue
        length, distance = token
        placed.append((len(data), length, distance))
        for _ in range(length):
            data.append(data[-distance])
    return bytes(data), placed


def directed(rules, stats):
    """Review cases of the short tail and the overlapping copy."""
    automaton = Automaton([b"XYabcd"], ids=[0x46])
    short = list(b"abcd" + FILLER[:20] + b"XY")
    region = list(b"abcd" + FILLER[:40] + b"XY")
    later = len(region) + 33 + 20
    overlap = list(b"abcd" + FILLER[:29] + b"XY")
    cases = [
        ("10-byte copy after XY", short + [(10, len(short))]),
        ("33-byte copy after XY, then a copy of that region",
         region + [(33, len(region))] + list(FILLER[:20])
         + [(64, later - (len(region) - 12))]),
        ("258 bytes at distance 35 after XY",
         overlap + [(258, len(overlap))]),
    ]
    ok = True
    for label, tokens in cases:
        data, placed = positioned(tokens)
        passed = compare(label, data, placed, automaton, 6, None, rules,
                         stats)
        print(f"directed: {label}: {'ok' if passed else 'MISMATCH'}")
        ok &= passed
    return ok


def main():
    parser = argparse.ArgumentParser(
        description="Compare the skip rule with a full scan on random bodies.")
    parser.add_argument("--trials", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="broken", choices=sorted(BREAKS),
                        help="drop conditions of the rule")
    args = parser.parse_args()

    rules = SKIP_RULES - BREAKS.get(args.broken, set())
    if args.broken:
        print(f"rule broken: without {', '.join(sorted(BREAKS[args.broken]))}")
    stats = dict(bodies=0, bytes=0, copies_skipped=0, bytes_skipped=0,
                 lengths=set(), overlapping=0, previous_lap=0)
    started = time.time()
    ok = directed(rules, stats)

    rng = random.Random(args.seed)
    failures = 0
    for trial in range(1, args.trials + 1):
        # Every 40th body is long, to reach sources in the previous lap.
        far = trial % 40 == 0
        size = rng.randint(40000, 70000) if far else rng.randint(200, 4000)
        if trial % 100 == 1:
            # Sweep every copy length once over mostly unmarked text.
            sweep = list(range(3, 259))
            rng.shuffle(sweep)
            data, tokens, letters = random_body(rng, size, 0.97, False, sweep)
            share = 0.1
        elif far:
            data, tokens, letters = random_body(rng, size,
                                                rng.uniform(0.6, 0.97), far)
            share = 0.3
        else:
            data, tokens, letters = random_body(rng, size, rng.random(), far)
            share = rng.choice((0.3, 0.7))
        patterns = random_patterns(rng, data, letters, share)
        automaton = Automaton(patterns, ids=range(1, len(patterns) + 1))
        shortest = automaton.shortest
        depths = sorted({shortest, rng.randint(1, shortest), 1})
        jumps = (("early", None),
                 ("late", lambda head, length: length - 32),
                 ("random", lambda head, length:
                  rng.randint(head, max(head, length - 32))))

        passed = True
        for mark_depth in depths:
            for name, jump in jumps:
                label = f"trial {trial} MARK_DEPTH {mark_depth} {name}"
                passed &= compare(label, data, tokens, automaton, mark_depth,
                                  jump, rules, stats)
        failures += not passed
        if trial % 20 == 0 or far or not passed:
            print(f"trial {trial}/{args.trials}: {len(data)} bytes, "
                  f"{len(patterns)} patterns, {automaton.states} states, "
                  f"{sum(1 for t in tokens if t[2])} copies, "
                  f"{'ok' if passed else 'MISMATCH'} "
                  f"({stats['copies_skipped']} copies skipped so far)")

    print(f"{stats['bodies']} scans of {stats['bytes']} bytes, "
          f"{stats['copies_skipped']} copies skipped, "
          f"{stats['bytes_skipped']} bytes skipped, "
          f"{failures} failing trials, {time.time() - started:.0f} s")
    print(f"skipped copies: {len(stats['lengths'])} distinct lengths, "
          f"{stats['overlapping']} overlapping, {stats['previous_lap']} "
          f"with sources in the previous 32 KB lap")
    if failures or not ok:
        print("FAIL: the skip rule changed the records")
        return 1
    print("PASS: the skip rule reports exactly the matches of a full scan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
