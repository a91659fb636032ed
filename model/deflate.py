# DEFLATE and gzip writer

import struct
import zlib

from .codes import (CODE_LENGTH_ORDER, END_OF_BLOCK, canonical_codes,
                    distance_symbol, fixed_distance_lengths,
                    fixed_litlen_lengths, length_symbol, limited_lengths)


class BitWriter:
    def __init__(self):
        self.output = bytearray()
        self.accumulator = 0
        self.count = 0

    def bits(self, value, count):
        self.accumulator |= (value & ((1 << count) - 1)) << self.count
        self.count += count
        while self.count >= 8:
            self.output.append(self.accumulator & 0xFF)
            self.accumulator >>= 8
            self.count -= 8

    def huffman(self, code):
        value, length = code
        reversed_value = int(format(value, f"0{length}b")[::-1], 2)
        self.bits(reversed_value, length)

    def align(self):
        if self.count:
            self.bits(0, 8 - self.count)

    def data(self, payload):
        if self.count:
            raise ValueError("byte data written off a byte boundary")
        self.output += payload

    @property
    def position(self):
        """Bits written so far."""
        return 8 * len(self.output) + self.count

    def getvalue(self):
        if self.count:
            return bytes(self.output) + bytes([self.accumulator & 0xFF])
        return bytes(self.output)


def expand(tokens, history=b""):
    """Bytes of a token list (int literal, or (length, distance) copy)."""
    data = bytearray(history)
    for token in tokens:
        if isinstance(token, int):
            data.append(token)
            continue
        length, distance = token
        if distance > len(data):
            raise ValueError(f"distance {distance} beyond {len(data)} bytes")
        start = len(data) - distance
        for i in range(length):
            data.append(data[start + i])
    return bytes(data[len(history):])


def literals(data):
    return list(data)


def write_stored(writer, data, final, nlen=None):
    writer.bits(final, 1)
    writer.bits(0, 2)
    writer.align()
    writer.bits(len(data), 16)
    writer.bits(nlen if nlen is not None else len(data) ^ 0xFFFF, 16)
    writer.data(data)


def write_tokens(writer, tokens, litlen_codes, distance_codes):
    for token in tokens:
        if isinstance(token, int):
            writer.huffman(litlen_codes[token])
            continue
        length, distance = token
        symbol, extra, bits = length_symbol(length)
        writer.huffman(litlen_codes[symbol])
        writer.bits(extra, bits)
        symbol, extra, bits = distance_symbol(distance)
        writer.huffman(distance_codes[symbol])
        writer.bits(extra, bits)


def write_fixed(writer, tokens, final, end=True):
    writer.bits(final, 1)
    writer.bits(1, 2)
    litlen_codes = canonical_codes(fixed_litlen_lengths())
    write_tokens(writer, tokens, litlen_codes,
                 canonical_codes(fixed_distance_lengths()))
    if end:
        writer.huffman(litlen_codes[END_OF_BLOCK])


def run_length(lengths):
    """Code-length symbols (symbol, extra value) for a list of lengths."""
    sequence = []
    i = 0
    while i < len(lengths):
        value = lengths[i]
        run = 1
        while i + run < len(lengths) and lengths[i + run] == value:
            run += 1
        i += run
        if value == 0:
            while run >= 11:
                chunk = min(run, 138)
                sequence.append((18, chunk - 11))
                run -= chunk
            if run >= 3:
                sequence.append((17, run - 3))
                run = 0
            sequence += [(0, 0)] * run
        else:
            sequence.append((value, 0))
            run -= 1
            while run >= 3:
                chunk = min(run, 6)
                sequence.append((16, chunk - 3))
                run -= chunk
            sequence += [(value, 0)] * run
    return sequence


def dynamic_header(writer, final, litlen_lengths, distance_lengths,
                   sequence=None, cl_lengths=None, hclen=None):
    """Write a dynamic block header and return the two code tables.

    `sequence` and `cl_lengths` override the code-length coding, so that a
    malformed header can be written.
    """
    if sequence is None:
        sequence = run_length(list(litlen_lengths) + list(distance_lengths))
    if cl_lengths is None:
        frequencies = [0] * 19
        for symbol, _ in sequence:
            frequencies[symbol] += 1
        cl_lengths = limited_lengths(frequencies, 7, complete=True)
    if hclen is None:
        hclen = 19
        while hclen > 4 and cl_lengths[CODE_LENGTH_ORDER[hclen - 1]] == 0:
            hclen -= 1

    # write header and code-length code
    writer.bits(final, 1)
    writer.bits(2, 2)
    writer.bits(len(litlen_lengths) - 257, 5)
    writer.bits(len(distance_lengths) - 1, 5)
    writer.bits(hclen - 4, 4)
    for i in range(hclen):
        writer.bits(cl_lengths[CODE_LENGTH_ORDER[i]], 3)

    # write the code lengths
    cl_codes = canonical_codes(cl_lengths)
    extra_bits = {16: 2, 17: 3, 18: 7}
    for symbol, extra in sequence:
        writer.huffman(cl_codes[symbol])
        if symbol in extra_bits:
            writer.bits(extra, extra_bits[symbol])
    return canonical_codes(litlen_lengths), canonical_codes(distance_lengths)


def dynamic_lengths(tokens):
    """Length-limited code lengths for the tokens of one block."""
    litlen_frequencies = [0] * 286
    distance_frequencies = [0] * 30
    for token in tokens:
        if isinstance(token, int):
            litlen_frequencies[token] += 1
        else:
            litlen_frequencies[length_symbol(token[0])[0]] += 1
            distance_frequencies[distance_symbol(token[1])[0]] += 1
    litlen_frequencies[END_OF_BLOCK] += 1
    litlen_lengths = limited_lengths(litlen_frequencies, 15, complete=True)

    # Send one distance code even without copies, because an empty set
    # counts as incomplete.
    distance_lengths = limited_lengths(distance_frequencies, 15,
                                       complete=False)
    if not any(distance_lengths):
        distance_lengths[0] = 1

    # trim unused tails
    hlit = 286
    while hlit > 257 and litlen_lengths[hlit - 1] == 0:
        hlit -= 1
    hdist = 30
    while hdist > 1 and distance_lengths[hdist - 1] == 0:
        hdist -= 1
    return litlen_lengths[:hlit], distance_lengths[:hdist]


def write_dynamic(writer, tokens, final, end=True):
    litlen_lengths, distance_lengths = dynamic_lengths(tokens)
    litlen_codes, distance_codes = dynamic_header(
        writer, final, litlen_lengths, distance_lengths)
    write_tokens(writer, tokens, litlen_codes, distance_codes)
    if end:
        writer.huffman(litlen_codes[END_OF_BLOCK])
    return litlen_codes, distance_codes


def deflate(blocks, final=True):
    """Raw DEFLATE stream from (kind, payload) blocks.

    kind is "stored" (payload bytes), "fixed" or "dynamic" (payload tokens).
    The last block is marked final unless `final` is clear.
    """
    writer = BitWriter()
    for index, (kind, payload) in enumerate(blocks):
        last = int(final and index == len(blocks) - 1)
        if kind == "stored":
            for start in range(0, max(len(payload), 1), 65535):
                chunk = payload[start:start + 65535]
                ends = start + 65535 >= len(payload)
                write_stored(writer, chunk, last if ends else 0)
        elif kind == "fixed":
            write_fixed(writer, payload, last)
        elif kind == "dynamic":
            write_dynamic(writer, payload, last)
        else:
            raise ValueError(f"unknown block kind {kind}")
    return writer.getvalue()


def gzip_header(name=None, comment=None, extra=None, header_crc=False,
                magic=b"\x1f\x8b", method=8, mtime=0, os_code=3):
    flags = 0
    if header_crc:
        flags |= 0x02
    if extra is not None:
        flags |= 0x04
    if name is not None:
        flags |= 0x08
    if comment is not None:
        flags |= 0x10
    header = bytearray(magic + bytes([method, flags]))
    header += struct.pack("<IBB", mtime, 0, os_code)
    if extra is not None:
        header += struct.pack("<H", len(extra)) + extra
    if name is not None:
        header += name + b"\x00"
    if comment is not None:
        header += comment + b"\x00"
    if header_crc:
        header += struct.pack("<H", zlib.crc32(header) & 0xFFFF)
    return bytes(header)


def gzip_trailer(data, isize=None):
    size = len(data) if isize is None else isize
    return struct.pack("<II", zlib.crc32(data), size & 0xFFFFFFFF)


def gzip_member(stream, data, isize=None, **header):
    return gzip_header(**header) + stream + gzip_trailer(data, isize)
