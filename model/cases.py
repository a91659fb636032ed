# Test case generator

import argparse
import random
import sys
import tempfile
import zlib
from pathlib import Path

from . import malformed
from .automaton import Automaton
from .codes import (DISTANCE_BASE, END_OF_BLOCK, distance_symbol,
                    limited_lengths)
from .deflate import (BitWriter, deflate, dynamic_header, dynamic_lengths,
                      expand, gzip_member, run_length, write_fixed,
                      write_stored, write_tokens)
from .inflate import (BAD_KEEP, BAD_STORED, OK, STATUS_NAMES, TRUNCATED,
                      body_bytes, inflate_beats)
from .records import body_records
from .scanner import SKIP_RULES, Scanner, full_scan, skip_scan

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
WIDTHS = (0, 1, 2, 3, 5, 6, 7, 8, 8, 8, 8, 8)
CASE_NAMES = ("workload", "unmarked", "formats", "window", "malformed",
              "small", "skips", "heads")


class Case:
    """Bodies of one case, their expected records and the table load."""

    def __init__(self, name, automaton, mark_depth, seed, flow_base):
        if mark_depth > automaton.shortest:
            raise ValueError("MARK_DEPTH exceeds the shortest pattern")
        self.name = name
        self.automaton = automaton
        self.mark_depth = mark_depth
        self.rng = random.Random(seed)
        self.next_flow = flow_base
        self.beats = []
        self.records = []
        self.lengths = []
        self.scanned = 0
        self.skipped = 0
        self.copies_skipped = 0

    def split(self, stream, style, bad_keep, empty_end):
        """Cut a stream into (eight lanes, keep) beats."""
        end = len(stream) if bad_keep is None else bad_keep[0]
        beats = []
        offset = 0
        while offset < end:
            width = 8 if style == "full" else self.rng.choice(WIDTHS)
            width = min(width, end - offset)
            beats.append(self.lanes(stream, offset, width))
            offset += width

        # put the bad beat, then the rest of the stream
        if bad_keep is not None:
            beats.append((self.lanes(stream, offset, 8)[0], bad_keep[1]))
            for offset in range(offset + 8, len(stream), 8):
                beats.append(self.lanes(stream, offset, 8))
        if not beats or empty_end:
            beats.append(self.lanes(stream, len(stream), 0))
        return beats

    def lanes(self, stream, offset, width):
        payload = stream[offset:offset + width]
        width = len(payload)
        junk = bytes(self.rng.randrange(256) for _ in range(8 - width))
        return payload + junk, (1 << width) - 1

    def add(self, label, stream, gzip=False, status=OK, data=None,
            length=None, split="full", bad_keep=None, empty_end=False,
            later_user=None, flow=None):
        if flow is None:
            flow = self.next_flow
            self.next_flow += 1
        beats = self.split(stream, split, bad_keep, empty_end)
        result = inflate_beats(beats, gzip)

        # check against intent and zlib
        if result.status != status:
            raise AssertionError(f"{self.name} {label}: status "
                                 f"{STATUS_NAMES[result.status]}, expected "
                                 f"{STATUS_NAMES[status]}")
        if data is not None and result.data != data:
            raise AssertionError(f"{self.name} {label}: wrong inflated data")
        if length is not None and len(result.data) != length:
            raise AssertionError(f"{self.name} {label}: {len(result.data)} "
                                 f"bytes inflated, expected {length}")
        if status == OK:
            decoder = zlib.decompressobj(31 if gzip else -15)
            if decoder.decompress(body_bytes(beats)[0]) != result.data \
                    or not decoder.eof:
                raise AssertionError(f"{self.name} {label}: zlib disagrees")

        # scan whole and with the skip rule
        full = full_scan(result.data, self.automaton, self.mark_depth)
        skip = skip_scan(result.data, result.tokens, self.automaton,
                         self.mark_depth)
        if skip.matches != full.matches:
            raise AssertionError(f"{self.name} {label}: skip rule changed "
                                 f"the matches")
        self.scanned += skip.scanned
        self.skipped += skip.skipped
        self.copies_skipped += len(skip.skips)

        # encode beats and records
        user = flow | int(gzip) << 16
        for index, (lanes, keep) in enumerate(beats):
            last = int(index == len(beats) - 1)
            beat_user = user
            if index and later_user is not None:
                beat_user = later_user
            value = int.from_bytes(lanes, "little") | keep << 64
            self.beats.append(value | last << 72 | beat_user << 73)
        records = body_records(flow, full.matches, result.status,
                               len(result.data))
        self.records += records
        self.lengths.append(len(result.data))
        print(f"  {self.name} {flow:04x} {label}: {len(beats)} beats, "
              f"{len(result.data)} bytes, {len(records) - 1} matches, "
              f"{STATUS_NAMES[result.status]}")
        return result

    def write(self, folder):
        writes = self.automaton.config_writes(self.mark_depth)
        files = {
            "config": [(a << 32 | d, 12) for a, d in writes],
            "in": [(b, 24) for b in self.beats],
            "out": [(r, 17) for r in self.records],
            "count": [(n, 8) for n in self.lengths],
        }
        for kind, lines in files.items():
            width = lines[0][1] if lines else 8
            content = [f"{len(lines):0{width}x}"]
            content += [f"{value:0{digits}x}" for value, digits in lines]
            path = folder / f"{self.name}.{kind}.hex"
            path.write_text("\n".join(content) + "\n")

    def summary(self):
        matches = len(self.records) - len(self.lengths)
        return (f"{self.name}: {len(self.lengths)} bodies, {len(self.beats)} "
                f"beats, {len(self.records)} records ({matches} matches), "
                f"{sum(self.lengths)} bytes inflated, {self.automaton.states} "
                f"states, MARK_DEPTH {self.mark_depth}; with the earliest "
                f"decision {self.skipped} bytes of {self.copies_skipped} "
                f"copies are skipped")


# text helpers

def text(rng, size, letters, others, share):
    return bytes(rng.choice(letters) if rng.random() < share
                 else rng.choice(others) for _ in range(size))


def plant(rng, data, patterns, count, start=0, end=None):
    """Write `count` patterns at random places of a bytearray."""
    end = len(data) if end is None else end
    for _ in range(count):
        pattern = rng.choice(patterns)
        position = rng.randrange(start, end - len(pattern))
        data[position:position + len(pattern)] = pattern
    return data


def unmarked_text(rng, size, automaton, mark_depth, pool, state=0):
    """Text in which the automaton never reaches MARK_DEPTH."""
    other = next(b for b in range(256) if automaton.delta[0][b] == 0
                 and automaton.classes[b] == automaton.other_class)
    output = bytearray()
    for _ in range(size):
        for _ in range(16):
            byte = rng.choice(pool)
            if automaton.depth[automaton.delta[state][byte]] < mark_depth:
                break
        else:
            byte = other
        state = automaton.delta[state][byte]
        output.append(byte)
    return bytes(output)


def lz77(data, window=32768, chain=16):
    """Greedy LZ77 parse into literals and (length, distance) copies."""
    tokens = []
    heads = {}
    i = 0
    while i < len(data):
        best_length = 0
        best_distance = 0
        for j in reversed(heads.get(data[i:i + 3], [])[-chain:]):
            if i - j > window:
                break
            n = 0
            while n < 258 and i + n < len(data) and data[j + n] == data[i + n]:
                n += 1
            if n > best_length:
                best_length, best_distance = n, i - j
        step = best_length if best_length >= 3 else 1
        tokens.append((best_length, best_distance) if step > 1 else data[i])
        for k in range(i, i + step):
            heads.setdefault(data[k:k + 3], []).append(k)
        i += step
    return tokens


def stream_of(kind, tokens):
    if kind == "stored":
        return deflate([("stored", expand(tokens))])
    return deflate([(kind, tokens)])


def positions(tokens):
    """(position, length, distance) of every copy in a token list."""
    spans = []
    position = 0
    for token in tokens:
        if isinstance(token, int):
            position += 1
        else:
            spans.append((position, token[0], token[1]))
            position += token[0]
    return spans


def skewed_lengths(symbols, size):
    """Complete code lengths that grow by one a symbol, up to 15 bits."""
    frequencies = [0] * size
    weight, next_weight = 1, 1
    for symbol in reversed(symbols):
        frequencies[symbol] = weight
        weight, next_weight = next_weight, weight + next_weight
    return limited_lengths(frequencies, 15, complete=True)


def dynamic_block(writer, tokens, litlen_lengths, distance_lengths, final):
    """Write a dynamic block with the code lengths given."""
    litlen_codes, distance_codes = dynamic_header(
        writer, final, litlen_lengths, distance_lengths)
    write_tokens(writer, tokens, litlen_codes, distance_codes)
    writer.huffman(litlen_codes[END_OF_BLOCK])


# workload

def case_workload():
    patterns = [b"abcdefghij", b"bdfhjlnp", b"ponmlkjihg", b"cafebabefade",
                b"hijackmonk", b"glidepath", b"keepalive"]
    automaton = Automaton(patterns, ids=range(0x0201, 0x0201 + len(patterns)))
    mark_depth = 6
    case = Case("workload", automaton, mark_depth, 101, 0x1000)
    rng = case.rng
    others = bytes(range(0x30, 0x3A)) + bytes(range(0x41, 0x5B)) + b" ,;-_"

    # seed marks and three matches
    seed = bytearray(text(rng, 1536, b"abcdefghijklmnop", others, 0.3))
    position = 16
    while position < len(seed) - 40:
        pattern = rng.choice(patterns)
        cut = rng.randint(mark_depth, len(pattern) - 1)
        seed[position:position + cut] = pattern[:cut]
        position += rng.randint(30, 50)
    plant(rng, seed, patterns, 3, 100, 1400)
    tokens = list(seed)
    scanner = Scanner(automaton, mark_depth)
    scanner.feed(seed)

    # add marked 258-byte copies
    while len(scanner.data) + 258 <= 32000:
        here = len(scanner.data)
        while True:
            distance = rng.randint(258, min(here, 32768))
            if scanner.marked(here - distance, here - distance + 258):
                break
        tokens.append((258, distance))
        start = here - distance
        scanner.feed(bytes(scanner.data[start:start + 258]))

    data = expand(tokens)
    stream = gzip_member(deflate([("dynamic", tokens[:2000]),
                                  ("dynamic", tokens[2000:])]), data,
                         name=b"workload.bin")
    case.add("back-to-back marked 258-byte copies", stream, True, data=data)
    return case


# unmarked copies

def case_unmarked():
    patterns = [b"rogue", b"eviltwin", b"worm!", b"trojan", b"owned"]
    automaton = Automaton(patterns, ids=range(0x0301, 0x0301 + len(patterns)))
    mark_depth = 5
    case = Case("unmarked", automaton, mark_depth, 202, 0x7700)
    rng = case.rng
    pool = b"rogueviltwnja!" + b"0123456789 .,:" * 2

    # pick overlapping and far distances
    overlapping = sorted(set(range(1, 33)) | {33, 47, 48, 63, 64, 65, 95, 96,
                                              97, 127, 128, 129, 160, 191, 192,
                                              200, 255, 256, 257})
    far = [1, 2, 3, 4]
    base = 5
    for extra in range(1, 14):
        for _ in range(2):
            far += [base, base + (1 << extra) - 1]
            base += 1 << extra
    far = sorted(set(far) - set(overlapping))

    # pair lengths 3 to 258 with the required distances
    lengths = list(range(3, 259))
    rng.shuffle(lengths)
    plan = []
    for distance in sorted(overlapping, reverse=True):
        length = min(n for n in lengths if n > distance)
        lengths.remove(length)
        plan.append((length, distance))
    for distance in far:
        plan.append((lengths.pop(), distance))
    plan += [(length, None) for length in lengths]
    plan.sort(key=lambda item: (item[1] or rng.randint(1, 3000)))

    # write matches, then filler
    head = bytearray(b"..rogue..eviltwin..worm!..trojan..owned..")
    scanner = Scanner(automaton, mark_depth)
    scanner.feed(head)
    filler = unmarked_text(rng, 1000, automaton, mark_depth, pool, 0)
    scanner.feed(filler)
    tokens = list(head) + list(filler)
    keep_out = len(head) + 2

    for length, distance in plan:
        while True:
            here = len(scanner.data)
            if distance is not None:
                choice = distance
            else:
                choice = rng.randint(1, min(here - keep_out, 32768))
            if here - choice < keep_out:
                # Grow the body first; far distances need older bytes.
                byte = unmarked_text(rng, 1, automaton, mark_depth, pool,
                                     scanner.state)
                scanner.feed(byte)
                tokens.append(byte[0])
                continue
            copy = expand([(length, choice)], bytes(scanner.data))
            trial = Scanner(automaton, mark_depth)
            trial.state = scanner.state
            trial.data = bytearray(scanner.data)
            trial.marks = bytearray(len(trial.data))
            trial.feed(copy)
            if any(trial.marks[here:]) or trial.matches:
                # The junction formed a deep state, put a separator first.
                scanner.feed(b" ")
                tokens.append(0x20)
                continue
            break
        tokens.append((length, choice))
        scanner.feed(copy)
        if rng.random() < 0.3:
            byte = unmarked_text(rng, 1, automaton, mark_depth, pool,
                                 scanner.state)
            scanner.feed(byte)
            tokens.append(byte[0])

    tail = b"..owned..trojan..worm!..eviltwin..rogue.."
    tokens += list(tail)
    data = expand(tokens)

    # check coverage, and that every copy is unmarked
    full = full_scan(data, automaton, mark_depth)
    copies = positions(tokens)
    assert {length for _, length, _ in copies} == set(range(3, 259))
    assert {distance_symbol(d)[0] for _, _, d in copies} == set(range(30))
    assert max(d for _, _, d in copies) == 32768
    assert set(overlapping) <= {d for _, n, d in copies if d < n}
    for position, length, distance in copies:
        source_end = position - distance + length if distance >= length \
            else position
        assert not any(full.marks[position - distance:source_end])
        assert not any(full.marks[position:position + length])

    stream = deflate([("dynamic", tokens[:1500]), ("dynamic", tokens[1500:])])
    case.add("unmarked copies of lengths 3 to 258", stream, False, data=data)
    return case


# formats

def case_formats():
    patterns = [b"XYabcd", b"klm", b"mno", b"opq", b"qrk", b"lmnop", b"rkl",
                b"kkllmmnnooppqqrrkkllmmnnooppqqrr"]
    automaton = Automaton(patterns, ids=[0x0046, 0x0401, 0x0402, 0x0403,
                                         0x0404, 0x0405, 0x0406, 0xFFFF])
    mark_depth = 3
    case = Case("formats", automaton, mark_depth, 303, 0xF000)
    rng = case.rng
    letters = b"klmnopqr"
    others = b" .,0123456789-=+"

    # Pattern words and fragments keep matches dense, so that a wrong copy
    # byte shows in the records.
    words = [b"klm", b"mno", b"opq", b"qrk", b"lmnop", b"rkl", b"kl", b"no",
             b"pq", b"r", b" ", b".", b"0", b"7"]

    def sample(size, share=0.6):
        data = bytearray()
        while len(data) < size:
            if rng.random() < share:
                data += rng.choice(words)
            else:
                data += text(rng, rng.randint(1, 4), letters, others, 0.3)
        return bytes(data[:size])

    def repetitive(size):
        data = bytearray(sample(size // 3))
        while len(data) < size:
            start = rng.randrange(len(data))
            data += data[start:start + rng.randint(3, 40)]
            data += sample(rng.randint(0, 6))
        return bytes(data[:size])

    # cover every block kind
    data = sample(300)
    stream = deflate([("stored", data[:100]), ("stored", b""),
                      ("stored", data[100:])])
    case.add("stored blocks, one empty", stream, data=data)
    data = repetitive(400)
    case.add("fixed block", deflate([("fixed", lz77(data))]), data=data)
    data = repetitive(600)
    case.add("dynamic block", deflate([("dynamic", lz77(data))]), data=data)

    # cover gzip header fields
    data = repetitive(300)
    member = gzip_member(deflate([("dynamic", lz77(data))]), data,
                         extra=b"AB\x04\x00test", name=b"file.txt",
                         comment=b"all header fields", header_crc=True)
    case.add("gzip FEXTRA FNAME FCOMMENT FHCRC", member, True, data=data)
    data = repetitive(200)
    member = gzip_member(deflate([("fixed", lz77(data))]), data,
                         name=b"name-only")
    case.add("gzip FNAME", member, True, data=data)
    data = sample(120)
    member = gzip_member(deflate([("stored", data)]), data, extra=b"")
    case.add("gzip empty FEXTRA, stored", member, True, data=data)
    data = repetitive(250)
    member = gzip_member(deflate([("dynamic", lz77(data))]), data,
                         comment=b"comment", header_crc=True)
    case.add("gzip FCOMMENT FHCRC", member, True, data=data)

    # mix blocks in one body
    data = repetitive(900)
    tokens = lz77(data)
    split = [0, 60, len(tokens) // 3, 2 * len(tokens) // 3, len(tokens)]
    parts = [tokens[split[i]:split[i + 1]] for i in range(4)]
    stored_part = expand(parts[0])
    head = expand(parts[0] + parts[1] + parts[2])
    tail = expand(parts[3], head)
    member = gzip_member(deflate([("stored", stored_part), ("fixed", parts[1]),
                                  ("dynamic", parts[2]), ("stored", tail)]),
                         data, name=b"mixed")
    case.add("stored, fixed, dynamic and stored blocks", member, True,
             data=data)

    # send one-byte and empty bodies
    case.add("one byte, fixed", deflate([("fixed", [0x6B])]), data=b"k")
    case.add("one byte, gzip stored",
             gzip_member(deflate([("stored", b"q")]), b"q"), True, data=b"q")
    case.add("empty, fixed", deflate([("fixed", [])]), data=b"")
    empty = gzip_member(deflate([("stored", b"")]), b"")
    case.add("empty, gzip stored", empty, True, data=b"")

    # mix literals and copies in one word
    tokens = [0x6B, 0x6C, 0x6D, (3, 3), 0x6E, (4, 1), 0x6F, (5, 7), 0x71,
              (3, 2)]
    data = expand(tokens)
    assert len(data) < 32
    case.add("short literals and copies inside one word",
             deflate([("fixed", tokens)]), data=data)
    tokens = [0x6F, 0x70, 0x71, (6, 3), 0x72, (3, 1), 0x6B, 0x6C, 0x6D,
              (7, 5), (4, 2), 0x6E, 0x6F, (9, 11), (5, 4), 0x71, 0x6B,
              (3, 17), 0x6C, (8, 30)]
    data = expand(tokens)
    case.add("literal and copy mix across the first word boundary",
             deflate([("dynamic", tokens)]), data=data)

    # cross word boundaries at distances 1 to 96
    tokens = list(sample(160, 1.0))
    here = len(tokens)
    for distance in range(1, 97):
        length = min(258, max(3, 33 - here % 32 + rng.randint(0, 40)))
        tokens.append((length, distance))
        here += length
        for _ in range(rng.choice((0, 0, 1, 2))):
            tokens.append(rng.choice(letters))
            here += 1
    data = expand(tokens)
    for position, length, distance in positions(tokens):
        assert position // 32 != (position + length - 1) // 32
    case.add("distances 1 to 96 across word boundaries",
             deflate([("dynamic", tokens)]), data=data)

    # copy after XY, marked and overlapping
    filler = b"0123456789-=+.,"
    region = list(b"abcd" + filler * 3 + b"XY")
    tokens = list(b"abcd" + filler + b"XY") + [(10, 21)]
    tokens += list(filler) + region + [(33, len(region))]
    tokens += list(filler[:9])
    here = len(expand(tokens))
    x_position = here - 9 - 33 - 2
    tokens += [(64, here - (x_position - 12))]
    tokens += list(b"klm.mno.lmnop.") + [(80, 14)]
    tokens += list(b"abcd" + filler + filler[:14] + b"XY") + [(258, 35)]
    data = expand(tokens)
    case.add("copies of 10 and 33 bytes after XY, marked and overlapping "
             "sources", deflate([("dynamic", tokens)]), data=data)

    # split into partial beats
    data = repetitive(500)
    case.add("partial and empty beats", deflate([("dynamic", lz77(data))]),
             data=data, split="random", empty_end=True)
    data = repetitive(180)
    member = gzip_member(deflate([("fixed", lz77(data))]), data)
    case.add("gzip in partial beats", member, True, data=data, split="random")

    # append bytes after the end
    data = repetitive(150)
    stream = deflate([("fixed", lz77(data))]) + b"klmnopq\x00\xff" * 2
    case.add("raw with trailing bytes", stream, data=data)
    second = gzip_member(deflate([("stored", b"klmklm")]), b"klmklm")
    member = gzip_member(deflate([("dynamic", lz77(data))]), data) + second
    case.add("gzip with a second member after the trailer", member, True,
             data=data)

    # vary tuser and flow tags
    data = repetitive(120)
    member = gzip_member(deflate([("fixed", lz77(data))]), data)
    case.add("tuser changes after the first beat", member, True, data=data,
             later_user=0x01234)
    case.add("flow tag FFFF", deflate([("fixed", lz77(data))]), data=data,
             flow=0xFFFF)
    case.add("flow tag 0000", deflate([("fixed", lz77(data))]), data=data,
             flow=0x0000)

    # sweep the code-length list size with distance codes of 1 to 15 bits
    history = sample(300)
    writer = BitWriter()
    write_stored(writer, history, 0)
    data = bytearray(history)
    profiles = (list(range(16)), list(range(15, -1, -1)))
    needed = {END_OF_BLOCK} | set(letters) | set(range(257, 265))
    sizes = range(150, 212, 3)
    for runs in sizes:
        for order in profiles:
            tokens = [(rng.randint(3, 10), rng.randint(
                DISTANCE_BASE[symbol], DISTANCE_BASE[symbol + 1] - 1))
                for symbol in order]
            tokens += [rng.choice(letters) for _ in range(8)]
            rng.shuffle(tokens)
            distance_lengths = skewed_lengths(order, 16)

            # draw literal codes until the header has that many runs
            spare = sorted(set(range(286)) - needed)
            count = runs - 16
            while True:
                symbols = sorted(needed) + rng.sample(spare,
                                                      count - len(needed))
                frequencies = [0] * 286
                for symbol in symbols:
                    frequencies[symbol] = 1 << rng.randint(0, 14)
                litlen_lengths = limited_lengths(frequencies, 15)
                sequence = run_length(litlen_lengths + distance_lengths)
                found = sum(1 for symbol, _ in sequence if symbol <= 16) - \
                    sequence.count((0, 0))
                if found == runs:
                    break
                count += 1 if found < runs else -1
            final = int(runs == sizes[-1] and order is profiles[-1])
            dynamic_block(writer, tokens, litlen_lengths, distance_lengths,
                          final)
            data += expand(tokens, bytes(data))
    case.add("dynamic headers of 150 to 210 runs, distance codes of 1 to 15 "
             "bits", writer.getvalue(), data=bytes(data))

    # mark the head of an overlapping copy
    # The first copy byte completes "klm" and the second drops the depth, so
    # the head is two bytes and holds a mark below L - d. Only that mark
    # keeps the copy from being skipped, and the copy repeats "klm" every
    # ten bytes.
    tokens = list(b"..m0123456kl") + [(258, 10)] + list(b".")
    data = expand(tokens)
    ((position, length, distance),) = positions(tokens)
    marks = full_scan(data, automaton, mark_depth).marks
    assert not any(marks[position - distance:position])
    assert marks[position] == 1
    scanner = Scanner(automaton, mark_depth)
    scanner.feed(data[:position])
    head = 0
    while automaton.depth[scanner.state] > head:
        scanner.feed(data[position + head:position + head + 1])
        head += 1
    assert head == 2
    result = case.add("overlapping copy whose head holds a mark",
                      deflate([("fixed", tokens)]), data=data)
    full = full_scan(result.data, automaton, mark_depth)
    inside = [offset for offset, _ in full.matches
              if position <= offset < position + length]
    assert len(inside) == 26
    unguarded = skip_scan(result.data, result.tokens, automaton, mark_depth,
                          rules=SKIP_RULES - {"head_mark"})
    assert len(unguarded.matches) < len(full.matches)

    # end dynamic headers at a beat boundary and one bit to either side
    # A stored block in front moves the header by whole bytes, so draw the
    # block content until the header's bit length has the right remainder
    # modulo 8.
    for shift in (0, -1, 1):
        while True:
            data = repetitive(rng.randint(120, 240))
            tokens = lz77(data)
            litlen_lengths, distance_lengths = dynamic_lengths(tokens)
            scratch = BitWriter()
            dynamic_header(scratch, 1, litlen_lengths, distance_lengths)
            if (scratch.position - shift) % 8 == 0 \
                    and any(isinstance(t, int) for t in tokens) \
                    and positions(tokens):
                break
        size = 16 + (shift - 40 - scratch.position) // 8 % 8
        stored = sample(size)
        writer = BitWriter()
        write_stored(writer, stored, 0)
        litlen_codes, distance_codes = dynamic_header(
            writer, 1, litlen_lengths, distance_lengths)
        end = writer.position
        assert end % 64 == shift % 64 and end >= 128
        write_tokens(writer, tokens, litlen_codes, distance_codes)
        writer.huffman(litlen_codes[END_OF_BLOCK])
        step = {0: "", -1: " - 1", 1: " + 1"}[shift]
        case.add(f"dynamic header ending at bit {end} (64 x "
                 f"{(end + 1) // 64}{step})", writer.getvalue(),
                 data=stored + data)
    return case


# window

def case_window():
    patterns = [b"wxyz", b"vwxy", b"zyxw", b"uvwxyz", b"tuvwxyzt", b"yyzz"]
    automaton = Automaton(patterns, ids=range(0x0501, 0x0501 + len(patterns)))
    mark_depth = 4
    case = Case("window", automaton, mark_depth, 404, 0x3200)
    rng = case.rng
    others = bytes(range(0x20, 0x74))
    letters = b"tuvwxyz"

    # send a 40,000-byte stored body
    data = bytearray(text(rng, 40000, letters, others, 0.2))
    plant(rng, data, patterns, 40)
    data[32766:32770] = b"wxyz"
    data[39990:39994] = b"vwxy"
    case.add("stored body of 40,000 bytes", deflate([("stored", bytes(data))]),
             data=bytes(data))

    # send 33,000 Huffman literals
    data = bytearray(text(rng, 33000, letters, others[:40], 0.25))
    plant(rng, data, patterns, 30)
    data[32765:32769] = b"zyxw"
    member = gzip_member(deflate([("dynamic", list(data))]), bytes(data),
                         name=b"literals")
    case.add("Huffman literal-only body of 33,000 bytes", member, True,
             data=bytes(data))

    # grow unmarked filler past one lap
    zone = bytearray(text(rng, 5000, letters, others, 0.15))
    position = 200
    while position < 4800:
        if rng.random() < 0.8:
            pattern = rng.choice(patterns)
            zone[position:position + len(pattern)] = pattern
        position += rng.randint(20, 90)
    zone[202:206] = b"wxyz"
    scanner = Scanner(automaton, mark_depth)
    scanner.feed(zone)
    pool = b"tuvwxyz" + others
    filler = unmarked_text(rng, 1024, automaton, mark_depth, pool)
    scanner.feed(filler)
    tokens = list(zone) + list(filler)
    while len(scanner.data) < 32768 + 192 - 300:
        here = len(scanner.data)
        distance = rng.randint(258, here - 5000)
        copy = expand([(258, distance)], bytes(scanner.data))
        trial = Scanner(automaton, mark_depth)
        trial.state = scanner.state
        trial.feed(copy)
        if any(trial.marks):
            continue
        tokens.append((258, distance))
        scanner.feed(copy)
    pad = 32768 + 192 - len(scanner.data)
    tokens += list(unmarked_text(rng, pad, automaton, mark_depth, b" .,-",
                                 scanner.state))
    # The source starts a bitmap word that shares its address with the
    # copy's own word, and its pattern ends in that word.
    here = 32768 + 192
    tokens.append((258, 32768))
    for distance in range(32700, 32769):
        tokens.append((rng.randint(40, 100), distance))
    tokens += list(b"..wxyz..tuvwxyzt..")
    data = expand(tokens)
    assert data[here + 10:here + 14] == b"wxyz" and here % 64 == 0
    case.add("pattern 32,768 bytes back, distances 32,700 to 32,768",
             deflate([("dynamic", tokens)]), data=data)

    # add long copies at distances 32 to 160
    head = b"..wxyz..vwxy.." + b"." * 200
    while True:
        filler = unmarked_text(rng, 400, automaton, mark_depth, pool)
        tokens = list(head) + list(filler)
        for distance in range(32, 161):
            tokens.append((258, distance))
        tokens += list(b"..zyxw..yyzz..")
        data = expand(tokens)

        # Draw again when a period's wrap forms a deep state.
        marks = full_scan(data, automaton, mark_depth).marks
        if not any(marks[len(head):len(data) - 14]):
            break
    member = gzip_member(deflate([("dynamic", tokens)]), data)
    case.add("258-byte copies at distances 32 to 160", member, True,
             data=data)

    # copy sources whose one mark sweeps every bit of a bitmap read
    # The mark is a pattern's last byte, and the copy repeats the pattern
    # past its head, so a mark that the read misses loses that match.
    chunk_size = 192
    tokens = []
    for bit in range(128):
        here = 2 * chunk_size * bit
        end = 32 + (bit - here - 32) % 128
        pattern = (b"wxyz", b"vwxy", b"zyxw", b"yyzz")[bit % 4]
        chunk = bytearray(text(rng, chunk_size, others, others, 1.0))
        chunk[end - 3:end + 1] = pattern
        tokens += list(chunk) + [(chunk_size, chunk_size)]
    tokens += list(b"..yyzz..")
    data = expand(tokens)
    marks = full_scan(data, automaton, mark_depth).marks
    for bit in range(128):
        source = marks[2 * chunk_size * bit:(2 * bit + 1) * chunk_size]
        assert source.count(1) == 1
        assert (2 * chunk_size * bit + source.index(1)) % 128 == bit
    case.add("one source mark at every bit of a bitmap read",
             deflate([("dynamic", tokens[:20000]),
                      ("dynamic", tokens[20000:])]), data=data)
    return case


# malformed

def case_malformed():
    patterns = [b"evil", b"attack", b"root", b"kill", b"vile"]
    automaton = Automaton(patterns, ids=range(0x0601, 0x0601 + len(patterns)))
    mark_depth = 4
    case = Case("malformed", automaton, mark_depth, 505, 0xE000)
    rng = case.rng
    words = [b"evil", b"attack", b"root", b"kill", b"vile", b"cat", b"tree",
             b"lake", b" ", b" ", b", ", b"tool", b"rot"]

    def phrase(size):
        data = bytearray()
        while len(data) < size:
            data += rng.choice(words)
        return bytes(data[:size])

    def good():
        data = phrase(rng.randint(40, 120))
        kind = rng.choice(("fixed", "dynamic", "stored"))
        stream = stream_of(kind, lz77(data))
        if rng.random() < 0.5:
            case.add(f"good {kind}", stream, data=data)
        else:
            case.add(f"good gzip {kind}", gzip_member(stream, data), True,
                     data=data)

    def bad(item, **options):
        case.add(item.name, item.stream, item.gzip, item.status,
                 length=item.length, **options)
        good()

    prefix = lz77(phrase(60))
    literal_prefix = list(phrase(40))
    prefix_data = expand(prefix)

    # break header, block type, stored length
    bad(malformed.bad_magic(lz77(phrase(50))))
    bad(malformed.bad_method(lz77(phrase(50))))
    bad(malformed.bad_block_type([]))
    bad(malformed.bad_block_type(prefix))
    bad(malformed.bad_nlen(prefix_data))

    # break the codes
    for build in (malformed.oversubscribed_litlen,
                  malformed.incomplete_litlen,
                  malformed.incomplete_distance,
                  malformed.incomplete_cl,
                  malformed.oversubscribed_cl,
                  malformed.repeat_first,
                  malformed.too_many_lengths):
        bad(build(prefix))
    for symbol in (286, 287):
        bad(malformed.fixed_symbol(prefix, symbol))
    for symbol in (30, 31):
        bad(malformed.fixed_distance_symbol(prefix, symbol))
    bad(malformed.missing_distance_code(literal_prefix))

    # reach too far back
    bad(malformed.distance_too_far([]))
    bad(malformed.distance_too_far(prefix))
    bad(malformed.distance_too_far(prefix, "dynamic"))

    # cut bodies short
    bad(malformed.Malformed("empty body", b"", False, TRUNCATED, 0))
    data = phrase(80)
    member = gzip_member(deflate([("fixed", lz77(data))]), data,
                         name=b"truncated-name")
    bad(malformed.truncated(member, True, 14, "gzip cut inside FNAME", 0))
    data = phrase(200)
    stream = deflate([("stored", data)])
    bad(malformed.truncated(stream, False, 5 + 120,
                            "stored block cut after 120 bytes", 120))
    stream = deflate([("dynamic", lz77(data))])
    bad(malformed.truncated(stream, False, len(stream) * 2 // 3,
                            "dynamic block cut at two thirds"))
    member = gzip_member(deflate([("fixed", lz77(data))]), data)
    bad(malformed.truncated(member, True, len(member) - 2,
                            "gzip cut inside ISIZE", len(data)))
    stream = deflate([("fixed", lz77(data))], final=False)
    bad(malformed.truncated(stream, False, len(stream),
                            "no final block", len(data)))

    # break the trailer
    bad(malformed.bad_isize(lz77(phrase(90))))

    # break tkeep, and order errors
    data = phrase(100)
    stream = deflate([("fixed", lz77(data))])
    bad(malformed.Malformed("keep FE on the first beat", stream, False,
                            BAD_KEEP, 0), bad_keep=(0, 0xFE))
    stream = deflate([("stored", data)])
    bad(malformed.Malformed("keep 0A inside a stored block", stream, False,
                            BAD_KEEP, 61), bad_keep=(66, 0x0A))
    long_data = phrase(400)
    stream = deflate([("dynamic", lz77(long_data))])
    bad(malformed.Malformed("keep 80 inside a dynamic block", stream, False,
                            BAD_KEEP, None), bad_keep=(len(stream) // 2, 0x80))
    member = gzip_member(deflate([("fixed", lz77(data))]), data,
                         isize=len(data) + 7)
    bad(malformed.Malformed("keep 05 in a trailer with a wrong ISIZE", member,
                            True, BAD_KEEP, len(data)),
        bad_keep=(len(member) - 6, 0x05))
    stream = deflate([("stored", data[:40])])
    last_beat = (len(stream) - 1) // 8 * 8
    bad(malformed.Malformed("keep 02 on the last beat", stream, False,
                            BAD_KEEP, last_beat - 5),
        bad_keep=(last_beat, 0x02))
    item = malformed.distance_too_far(prefix)
    bad(item._replace(name="bad distance, then a bad keep"),
        bad_keep=(len(item.stream) - 4, 0x0C))

    # flip each NLEN bit of an empty final stored block
    for bit in range(16):
        writer = BitWriter()
        write_stored(writer, prefix_data, 0)
        write_stored(writer, b"", 1, nlen=0xFFFF ^ (1 << bit))
        writer.data(malformed.JUNK)
        stream = writer.getvalue()
        name = f"empty stored block with NLEN bit {bit} wrong"
        case.add(name, stream, status=BAD_STORED, length=len(prefix_data))
        case.add(f"gzip {name}", gzip_member(stream, prefix_data), True,
                 BAD_STORED, length=len(prefix_data))

    # declare no distance code, then use one
    for hdist in (1, 30):
        item = malformed.no_distance_codes(literal_prefix, hdist)
        case.add(item.name, item.stream, data=bytes(literal_prefix))
    bad(malformed.copy_without_distance_codes(literal_prefix))
    good()

    # leave out the end-of-block code
    bad(malformed.missing_end_of_block(prefix, literal_prefix))

    # send a one-bit end-of-block code alone, then read its unused code
    writer = BitWriter()
    writer.huffman(malformed.single_code_header(writer, 1))
    case.add("one-bit end-of-block set, empty block", writer.getvalue(),
             data=b"")
    writer = BitWriter()
    writer.huffman(malformed.single_code_header(writer, 0))
    write_fixed(writer, prefix, 1)
    case.add("one-bit end-of-block set, then a block with data",
             writer.getvalue(), data=prefix_data)
    bad(malformed.single_code_then_one(prefix))
    return case


# small

def case_small():
    patterns = [b"he", b"she", b"his", b"hers", b"usher", b"abcdefgh",
                b"bcdefgh", b"cdefgh", b"defgh", b"efgh"]
    ids = [0x0000, 0x0701, 0x0702, 0x0703, 0x0704, 0x0705, 0x0706, 0x0707,
           0x0708, 0xFFFF]
    automaton = Automaton(patterns, ids=ids, other_class=31, table_base=245)
    assert 255 in automaton.pointer and automaton.entries[255] >> 63
    mark_depth = 2
    case = Case("small", automaton, mark_depth, 606, 0x5100)

    data = b"ushers and his hers; abcdefgh then efgh, she sells shells " \
           b"by the shore; ushers again"
    member = gzip_member(deflate([("dynamic", lz77(data))]), data,
                         name=b"small")
    case.add("gzip dynamic", member, True, data=data)
    data = b"the hero's herb garden: defgh cdefgh bcdefgh abcdefgh " * 3
    case.add("raw fixed", deflate([("fixed", lz77(data))]), data=data)
    data = b"this is his, and hers is hers"
    case.add("raw stored", deflate([("stored", data)]), data=data)
    tokens = list(b"..abcdefgh..ushers..") + [(40, 20), (60, 30)]
    data = expand(tokens)
    member = gzip_member(deflate([("fixed", tokens)]), data)
    case.add("long copies of marked text", member, True, data=data)
    tokens = list(b"xhe") + [(40, 2)] + list(b".")
    data = expand(tokens)
    case.add("overlapping copy of he", deflate([("dynamic", tokens)]),
             data=data)
    tokens = list(b"she " + b"0123456789" * 8) + [(200, 80)] + list(b" hers")
    data = expand(tokens)
    case.add("unmarked copy between matches", deflate([("dynamic", tokens)]),
             data=data)
    return case


# skipped copies behind a backlog

def case_skips():
    automaton = Automaton([b"Q" + b"z" * 31], ids=[0x0801])
    mark_depth = 8
    case = Case("skips", automaton, mark_depth, 707, 0x6600)
    rng = case.rng
    digits = b"0123456789 .,-"

    # Send the stored bytes alone first, then with one copy after them. The
    # stored block keeps the scanner behind, so each copy's tail is in the
    # window when the scanner jumps.
    stored = text(rng, 1024, digits, digits, 1.0)
    case.add("stored bytes alone", deflate([("stored", stored)]), data=stored)
    for length in range(100, 132, 2):
        distance = rng.randint(length, len(stored))
        tokens = [(length, distance)]
        data = stored + expand(tokens, stored)
        case.add(f"stored bytes and a copy of {length}",
                 deflate([("stored", stored), ("fixed", tokens)]), data=data)
    return case


# longest heads

def case_heads():
    pattern = b"Q" + b"z" * 31
    automaton = Automaton([pattern], ids=[0x0802])
    mark_depth = 8
    case = Case("heads", automaton, mark_depth, 808, 0x6700)
    rng = case.rng
    digits = b"0123456789 .,-"

    # Give each 258-byte copy a head of 32 bytes: Q before it and the run of
    # z inside it. Its source is a run of z, which no pattern starts, and the
    # copies start at every offset of a bitmap word.
    blocks = []
    data = bytearray()
    for offset in range(64):
        run = b"z" * 258
        gap = 300 + (offset - len(data) - len(run) - 301) % 64
        filler = text(rng, gap, digits, digits, 1.0)
        blocks.append(("stored", run + filler))
        data += run + filler
        tokens = [ord("Q"), (258, len(run) + gap + 1)]
        blocks.append(("fixed", tokens))
        data += expand(tokens, bytes(data))
        assert (len(data) - 258) % 64 == offset
    case.add("258-byte copies with 32-byte heads", deflate(blocks),
             data=bytes(data))
    return case


BUILDERS = {
    "workload": case_workload,
    "unmarked": case_unmarked,
    "formats": case_formats,
    "window": case_window,
    "malformed": case_malformed,
    "small": case_small,
    "skips": case_skips,
    "heads": case_heads,
}


def main():
    parser = argparse.ArgumentParser(
        description="Write the test cases and their expected records.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out, write nothing")
    parser.add_argument("names", nargs="*", metavar="case",
                        help=", ".join(CASE_NAMES))
    args = parser.parse_args()

    names = args.names or list(CASE_NAMES)
    unknown = set(names) - set(CASE_NAMES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    scratch = tempfile.TemporaryDirectory()
    folder = Path(scratch.name) if args.check else args.out
    folder.mkdir(parents=True, exist_ok=True)
    total = 0
    summaries = []
    for name in names:
        print(f"case {name}")
        case = BUILDERS[name]()
        case.write(folder)
        total += sum(case.lengths)
        summaries.append(case.summary())
    for line in summaries:
        print(line)
    print(f"{total} bytes inflated in all")

    if args.check:
        stale = [path.name for path in sorted(folder.iterdir())
                 if not (args.out / path.name).is_file()
                 or (args.out / path.name).read_bytes() != path.read_bytes()]
        if stale:
            print("out of date: " + ", ".join(stale))
            return 1
        print(f"{args.out} is up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
