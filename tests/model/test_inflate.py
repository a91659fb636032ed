#!/usr/bin/env python3
# Inflate and writer against zlib

import random
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import malformed  # noqa: E402
from model.deflate import (BitWriter, deflate, expand,  # noqa: E402
                           gzip_member, write_dynamic)
from model.inflate import OK, STATUS_NAMES, inflate  # noqa: E402


def random_tokens(rng, count):
    tokens = []
    size = 0
    for _ in range(count):
        if size < 3 or rng.random() < 0.5:
            pool = b"abcdefgh \n" + bytes([rng.randrange(256)])
            tokens.append(rng.choice(pool))
            size += 1
        else:
            length = rng.choice((3, 4, 10, 31, 32, 33, 100, 257, 258,
                                 rng.randint(3, 258)))
            distance = rng.randint(1, min(size, 32768))
            tokens.append((length, distance))
            size += length
    return tokens


def zlib_inflate(stream):
    """Raw zlib output, fed a byte at a time, and whether the stream ended
    without an error."""
    decoder = zlib.decompressobj(-15)
    output = bytearray()
    for index in range(len(stream)):
        try:
            output += decoder.decompress(stream[index:index + 1])
        except zlib.error:
            return bytes(output), False
    return bytes(output), decoder.eof


def end_of_block_streams(rng):
    """(name, raw stream, status, data) of the end-of-block code rules."""
    prefix = random_tokens(rng, 30)
    prefix_data = expand(prefix)
    tokens = random_tokens(rng, 60)
    streams = []

    # leave code 256 out of a complete set
    item = malformed.missing_end_of_block(prefix, list(b"klmnop klm"))
    streams.append((item.name, item.stream, item.status, prefix_data))

    # send the one-bit end-of-block code alone
    writer = BitWriter()
    writer.huffman(malformed.single_code_header(writer, 1))
    streams.append(("one-bit end-of-block set, empty block",
                    writer.getvalue(), OK, b""))
    writer = BitWriter()
    writer.huffman(malformed.single_code_header(writer, 0))
    write_dynamic(writer, tokens, 1)
    streams.append(("one-bit end-of-block set, then a block with data",
                    writer.getvalue(), OK, expand(tokens)))

    # read its unused code
    item = malformed.single_code_then_one(prefix)
    streams.append((item.name, item.stream, item.status, prefix_data))
    return streams


def main():
    rng = random.Random(7)
    failures = 0

    # read zlib streams of every level
    for level in range(10):
        data = bytes(rng.choice(b"abcdefgh  xyz\n") for _ in range(6000))
        data += bytes(rng.randrange(256) for _ in range(3000)) + data[:4000]
        for wbits, gzip in ((-15, False), (31, True)):
            compressor = zlib.compressobj(level, zlib.DEFLATED, wbits)
            stream = compressor.compress(data) + compressor.flush()
            result = inflate(stream, gzip)
            good = result.status == OK and result.data == data
            failures += not good
        print(f"zlib level {level}: {'ok' if good else 'FAIL'}")

    # read back the writer's streams
    for trial in range(60):
        tokens = random_tokens(rng, rng.randint(0, 400))
        data = expand(tokens)
        kind = ("stored", "fixed", "dynamic")[trial % 3]
        stream = deflate([(kind, data if kind == "stored" else tokens)])
        member = gzip_member(stream, data, name=b"n", comment=b"c",
                             extra=b"xy", header_crc=trial % 2 == 0)
        good = (zlib.decompress(stream, -15) == data
                and zlib.decompress(member, 31) == data
                and inflate(stream, False).data == data
                and inflate(member, True).data == data)
        if not good:
            print(f"writer trial {trial} ({kind}): FAIL")
            failures += 1
    print("writer round trips: done")

    # check every malformed variant
    prefix = random_tokens(rng, 30)
    literal_prefix = list(b"evil attack root")
    items = [malformed.bad_magic(prefix), malformed.bad_method(prefix),
             malformed.bad_block_type(prefix),
             malformed.bad_nlen(expand(prefix)),
             malformed.oversubscribed_litlen(prefix),
             malformed.incomplete_litlen(prefix),
             malformed.incomplete_distance(prefix),
             malformed.incomplete_cl(prefix),
             malformed.oversubscribed_cl(prefix),
             malformed.repeat_first(prefix),
             malformed.too_many_lengths(prefix),
             malformed.fixed_symbol(prefix, 286),
             malformed.fixed_distance_symbol(prefix, 30),
             malformed.missing_distance_code(literal_prefix),
             malformed.distance_too_far(prefix),
             malformed.bad_isize(prefix)]
    for item in items:
        result = inflate(item.stream, item.gzip)
        try:
            zlib.decompress(item.stream, 31 if item.gzip else -15)
            refused = False
        except zlib.error:
            refused = True
        good = (result.status == item.status and refused
                and len(result.data) == item.length)
        failures += not good
        print(f"{item.name}: {STATUS_NAMES[result.status]} after "
              f"{len(result.data)} bytes, {'ok' if good else 'FAIL'}")

    # compare the end-of-block rules with zlib
    for name, stream, status, data in end_of_block_streams(rng):
        result = inflate(stream, False)
        zlib_data, zlib_ok = zlib_inflate(stream)
        good = (result.status == status and result.data == data
                and zlib_ok == (status == OK) and zlib_data == data)
        failures += not good
        print(f"{name}: {STATUS_NAMES[result.status]} after "
              f"{len(result.data)} bytes, zlib {'OK' if zlib_ok else 'error'} "
              f"after {len(zlib_data)} bytes, {'ok' if good else 'FAIL'}")

    if failures:
        print(f"FAIL: {failures} checks")
        return 1
    print("PASS: inflate and writer agree with zlib")
    return 0


if __name__ == "__main__":
    sys.exit(main())
