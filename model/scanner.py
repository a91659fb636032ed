# Scanner and skip rule

from collections import namedtuple

SKIP_RULES = frozenset(("length", "head_end", "source", "head_mark"))

# skips lists the (position, length, distance) of every skipped copy.
ScanResult = namedtuple("ScanResult",
                        "matches marks state scanned skipped skips")


class Scanner:
    """Step the automaton over bytes and keep one mark per byte."""

    def __init__(self, automaton, mark_depth):
        self.delta = automaton.delta
        self.depth = automaton.depth
        self.outputs = automaton.outputs
        self.mark_depth = mark_depth
        self.data = bytearray()
        self.marks = bytearray()
        self.matches = []
        self.state = 0
        self.scanned = 0

    def feed(self, payload):
        for byte in payload:
            self.data.append(byte)
            self.marks.append(0)
            self.step(len(self.data) - 1)

    def step(self, offset):
        self.state = self.delta[self.state][self.data[offset]]
        self.scanned += 1
        for pid in self.outputs[self.state]:
            self.matches.append((offset, pid))
        self.marks[offset] = int(self.depth[self.state] >= self.mark_depth)

    def marked(self, start, end):
        return self.marks.find(1, max(start, 0), end) >= 0


def full_scan(data, automaton, mark_depth):
    scanner = Scanner(automaton, mark_depth)
    scanner.feed(data)
    return ScanResult(scanner.matches, scanner.marks, scanner.state,
                      scanner.scanned, 0, [])


def copy_decision(scanner, position, length, distance, head, rules):
    """True when a copy may be skipped after a head of `head` bytes."""
    if "length" in rules and length < 32:
        return False
    if "head_end" in rules and head > length - 31:
        return False
    if "source" in rules:
        end = position - distance + length if distance >= length else position
        if scanner.marked(position - distance, end):
            return False
    if "head_mark" in rules and distance < length:
        if scanner.marked(position, position + min(head, length - distance)):
            return False
    return True


def skip_scan(data, tokens, automaton, mark_depth, jump=None,
              rules=SKIP_RULES):
    """Scan by tokens with the skip rule.

    `jump(head, length)` gives the copy offset from which a skipped copy is
    not scanned, between the head's end and length - 31. It stands for a
    decision that arrives after the head. By default the scanner jumps right
    at the head's end.
    """
    scanner = Scanner(automaton, mark_depth)
    scanner.data = bytearray(data)
    scanner.marks = bytearray(len(data))
    depth = automaton.depth
    skipped = 0
    skips = []

    for position, length, distance in tokens:
        if distance == 0:
            for offset in range(position, position + length):
                scanner.step(offset)
            continue

        # scan the head
        head = 0
        while head < length and depth[scanner.state] > head:
            scanner.step(position + head)
            head += 1

        if head == length or not copy_decision(
                scanner, position, length, distance, head, rules):
            for offset in range(position + head, position + length):
                scanner.step(offset)
            continue

        # scan on until the decision arrives
        stop = head if jump is None else jump(head, length)
        stop = max(head, min(stop, length - 31))
        for offset in range(position + head, position + stop):
            scanner.step(offset)

        # skip, then rescan the last 31 bytes from state 0
        tail = max(0, position + length - 31)
        for offset in range(position + stop, tail):
            scanner.marks[offset] = 0
            skipped += 1
        skips.append((position, length, distance))
        scanner.state = 0
        for offset in range(tail, position + length):
            scanner.step(offset)

    return ScanResult(scanner.matches, scanner.marks, scanner.state,
                      scanner.scanned, skipped, skips)
