# Inflate reference

from collections import namedtuple

from .codes import (CODE_LENGTH_ORDER, DISTANCE_BASE, DISTANCE_EXTRA,
                    END_OF_BLOCK, LENGTH_BASE, LENGTH_EXTRA, MAX_BITS,
                    canonical_codes, fixed_distance_lengths,
                    fixed_litlen_lengths)

OK = 0
BAD_HEADER = 1
BAD_BLOCK = 2
BAD_STORED = 3
BAD_CODE = 4
BAD_DISTANCE = 5
TRUNCATED = 6
BAD_TRAILER = 7
BAD_KEEP = 8

STATUS_NAMES = ("OK", "BAD_HEADER", "BAD_BLOCK", "BAD_STORED", "BAD_CODE",
                "BAD_DISTANCE", "TRUNCATED", "BAD_TRAILER", "BAD_KEEP")

# A token is (position, length, distance), with distance 0 for a literal.
Result = namedtuple("Result", "data tokens status end")


class StreamError(Exception):
    def __init__(self, status):
        super().__init__(STATUS_NAMES[status])
        self.status = status


class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.limit = 8 * len(data)

    def bit(self):
        if self.position >= self.limit:
            raise StreamError(TRUNCATED)
        value = (self.data[self.position >> 3] >> (self.position & 7)) & 1
        self.position += 1
        return value

    def bits(self, count):
        if self.position + count > self.limit:
            raise StreamError(TRUNCATED)
        value = 0
        for i in range(count):
            value |= self.bit() << i
        return value

    def align(self):
        self.position = (self.position + 7) & ~7

    def byte(self):
        self.align()
        if self.position >= self.limit:
            raise StreamError(TRUNCATED)
        value = self.data[self.position >> 3]
        self.position += 8
        return value


def check_lengths(lengths):
    """Raise BAD_CODE for an over-subscribed or incomplete length set."""
    counts = [0] * (MAX_BITS + 1)
    for length in lengths:
        counts[length] += 1
    left = 1
    for bits in range(1, MAX_BITS + 1):
        left = (left << 1) - counts[bits]
        if left < 0:
            raise StreamError(BAD_CODE)
    if left > 0:
        raise StreamError(BAD_CODE)


def check_huffman_lengths(lengths):
    """Check a literal/length or distance set as zlib does.

    Either set may be a single code of one bit, and a distance set may hold
    no code at all (RFC 1951, section 3.2.7). Reading the unused code then
    ends the body with BAD_CODE. An empty literal/length set never gets here,
    because it lacks the end-of-block code.
    """
    used = [length for length in lengths if length]
    if used == [1] or not used:
        return
    check_lengths(lengths)


class Decoder:
    def __init__(self, lengths):
        self.symbols = {}
        self.prefixes = set()
        for symbol, code in enumerate(canonical_codes(lengths)):
            if code is None:
                continue
            value, length = code
            self.symbols[(length, value)] = symbol
            for k in range(1, length):
                self.prefixes.add((k, value >> (length - k)))

    def decode(self, reader):
        # Stop at the first bit that leaves no code, so a code missing from
        # an incomplete table is reported where it starts.
        value = 0
        for length in range(1, MAX_BITS + 1):
            value = (value << 1) | reader.bit()
            symbol = self.symbols.get((length, value))
            if symbol is not None:
                return symbol
            if (length, value) not in self.prefixes:
                break
        raise StreamError(BAD_CODE)


FIXED_LITLEN = Decoder(fixed_litlen_lengths())
FIXED_DISTANCE = Decoder(fixed_distance_lengths())


def read_dynamic_header(reader):
    hlit = reader.bits(5) + 257
    hdist = reader.bits(5) + 1
    hclen = reader.bits(4) + 4

    # read the code-length code
    cl_lengths = [0] * 19
    for i in range(hclen):
        cl_lengths[CODE_LENGTH_ORDER[i]] = reader.bits(3)
    check_lengths(cl_lengths)
    cl_decoder = Decoder(cl_lengths)

    # read the code lengths
    lengths = []
    while len(lengths) < hlit + hdist:
        symbol = cl_decoder.decode(reader)
        if symbol < 16:
            lengths.append(symbol)
            continue
        if symbol == 16:
            if not lengths:
                raise StreamError(BAD_CODE)
            value = lengths[-1]
            repeat = 3 + reader.bits(2)
        elif symbol == 17:
            value = 0
            repeat = 3 + reader.bits(3)
        else:
            value = 0
            repeat = 11 + reader.bits(7)
        if len(lengths) + repeat > hlit + hdist:
            raise StreamError(BAD_CODE)
        lengths += [value] * repeat

    # check both sets once every length is read
    litlen_lengths = lengths[:hlit]
    distance_lengths = lengths[hlit:]
    if not litlen_lengths[END_OF_BLOCK]:
        raise StreamError(BAD_CODE)
    check_huffman_lengths(litlen_lengths)
    check_huffman_lengths(distance_lengths)
    return Decoder(litlen_lengths), Decoder(distance_lengths)


def inflate_symbols(reader, litlen, distance, output, tokens):
    while True:
        symbol = litlen.decode(reader)
        if symbol < 256:
            tokens.append((len(output), 1, 0))
            output.append(symbol)
            continue
        if symbol == END_OF_BLOCK:
            return
        if symbol >= 286:
            raise StreamError(BAD_CODE)

        # decode a copy
        index = symbol - 257
        length = LENGTH_BASE[index] + reader.bits(LENGTH_EXTRA[index])
        code = distance.decode(reader)
        if code >= 30:
            raise StreamError(BAD_CODE)
        offset = DISTANCE_BASE[code] + reader.bits(DISTANCE_EXTRA[code])
        if offset > len(output):
            raise StreamError(BAD_DISTANCE)
        tokens.append((len(output), length, offset))
        start = len(output) - offset
        for i in range(length):
            output.append(output[start + i])


def inflate_raw(reader, output, tokens):
    while True:
        final = reader.bit()
        kind = reader.bits(2)
        if kind == 0:
            reader.align()
            length = reader.bits(16)
            nlen = reader.bits(16)
            if nlen != length ^ 0xFFFF:
                raise StreamError(BAD_STORED)
            for _ in range(length):
                byte = reader.byte()
                tokens.append((len(output), 1, 0))
                output.append(byte)
        elif kind == 1:
            inflate_symbols(reader, FIXED_LITLEN, FIXED_DISTANCE, output,
                            tokens)
        elif kind == 2:
            litlen, distance = read_dynamic_header(reader)
            inflate_symbols(reader, litlen, distance, output, tokens)
        else:
            raise StreamError(BAD_BLOCK)
        if final:
            return


def read_gzip_header(reader):
    if reader.byte() != 0x1F or reader.byte() != 0x8B:
        raise StreamError(BAD_HEADER)
    if reader.byte() != 8:
        raise StreamError(BAD_HEADER)
    flags = reader.byte()
    for _ in range(6):
        reader.byte()
    if flags & 0x04:
        size = reader.byte() | reader.byte() << 8
        for _ in range(size):
            reader.byte()
    if flags & 0x08:
        while reader.byte():
            pass
    if flags & 0x10:
        while reader.byte():
            pass
    if flags & 0x02:
        reader.byte()
        reader.byte()


def inflate(body, gzip):
    """Inflate one body given as the bytes that reached the decoder."""
    output = bytearray()
    tokens = []
    reader = BitReader(body)
    try:
        if gzip:
            read_gzip_header(reader)
        inflate_raw(reader, output, tokens)
        reader.align()
        if gzip:
            # skip CRC-32, check ISIZE
            for _ in range(4):
                reader.byte()
            isize = 0
            for i in range(4):
                isize |= reader.byte() << (8 * i)
            if isize != len(output) & 0xFFFFFFFF:
                raise StreamError(BAD_TRAILER)
        status = OK
    except StreamError as error:
        status = error.status
    return Result(bytes(output), tokens, status, (reader.position + 7) // 8)


def keep_valid(keep):
    return keep & (keep + 1) == 0


def body_bytes(beats):
    """Bytes of (data, keep) beats up to the first bad keep, and its index."""
    data = bytearray()
    for index, (payload, keep) in enumerate(beats):
        if not keep_valid(keep):
            return bytes(data), index
        data += payload[:bin(keep).count("1")]
    return bytes(data), None


def inflate_beats(beats, gzip):
    """Inflate one body from its beats, with the keep check in stream order."""
    data, bad_beat = body_bytes(beats)
    result = inflate(data, gzip)
    if bad_beat is None:
        return result
    if result.status == TRUNCATED:
        return result._replace(status=BAD_KEEP)
    if result.status == OK:
        raise ValueError("bad keep after the end of the stream is not "
                         "defined by the interface")
    return result
