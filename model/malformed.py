# Malformed stream builders

from collections import namedtuple

from .codes import (canonical_codes, fixed_distance_lengths,
                    fixed_litlen_lengths, length_symbol, limited_lengths)
from .deflate import (BitWriter, deflate, dynamic_header, dynamic_lengths,
                      expand, gzip_header, gzip_member, gzip_trailer,
                      run_length, write_dynamic, write_fixed, write_stored,
                      write_tokens)
from .inflate import (BAD_BLOCK, BAD_CODE, BAD_DISTANCE, BAD_HEADER,
                      BAD_STORED, BAD_TRAILER, OK, TRUNCATED)

# Expected length None means that the reference inflate decides it.
Malformed = namedtuple("Malformed", "name stream gzip status length")

JUNK = bytes([0xA5, 0x5A, 0xFF, 0x00, 0x3C, 0xC3, 0x96, 0x69])


def _prefix_block(writer, prefix):
    """Write the good part of a body as a non-final fixed block."""
    if prefix:
        write_fixed(writer, prefix, 0)


def bad_magic(tokens):
    data = expand(tokens)
    stream = deflate([("fixed", tokens)])
    member = gzip_header(magic=b"\x1f\x8c") + stream + gzip_trailer(data)
    return Malformed("gzip magic 1F 8C", member, True, BAD_HEADER, 0)


def bad_method(tokens):
    data = expand(tokens)
    stream = deflate([("fixed", tokens)])
    member = gzip_header(method=7) + stream + gzip_trailer(data)
    return Malformed("gzip method 7", member, True, BAD_HEADER, 0)


def bad_block_type(prefix):
    writer = BitWriter()
    _prefix_block(writer, prefix)
    writer.bits(1, 1)
    writer.bits(3, 2)
    writer.align()
    writer.data(JUNK)
    return Malformed("block type 3", writer.getvalue(), False, BAD_BLOCK,
                     len(expand(prefix)))


def bad_nlen(prefix_data):
    writer = BitWriter()
    write_stored(writer, prefix_data, 0)
    write_stored(writer, JUNK, 1, nlen=len(JUNK))
    writer.data(JUNK)
    return Malformed("stored NLEN equal to LEN", writer.getvalue(), False,
                     BAD_STORED, len(prefix_data))


def _dynamic_with(prefix, name, edit_lengths=None, edit_sequence=None,
                  edit_cl=None, extra_distance=0):
    writer = BitWriter()
    _prefix_block(writer, prefix)
    body = list(prefix) or [0x41]
    litlen, distance = dynamic_lengths(body)
    distance = distance + [0] * extra_distance
    if edit_lengths:
        edit_lengths(litlen, distance)
    sequence = run_length(litlen + distance)
    if edit_sequence:
        sequence = edit_sequence(sequence, litlen + distance)
    frequencies = [0] * 19
    for symbol, _ in sequence:
        frequencies[symbol] += 1
    cl_lengths = limited_lengths(frequencies, 7, complete=True)
    if edit_cl:
        edit_cl(cl_lengths)
    dynamic_header(writer, 1, litlen, distance, sequence=sequence,
                   cl_lengths=cl_lengths)
    writer.align()
    writer.data(JUNK * 4)
    return Malformed(name, writer.getvalue(), False, BAD_CODE,
                     len(expand(prefix)))


def oversubscribed_litlen(prefix):
    def edit(litlen, distance):
        unused = litlen.index(0) if 0 in litlen else None
        if unused is None:
            litlen[0] = 1
        else:
            litlen[unused] = 1
    return _dynamic_with(prefix, "over-subscribed literal/length code",
                         edit_lengths=edit)


def incomplete_litlen(prefix):
    def edit(litlen, distance):
        longest = max(litlen[:256])
        litlen[litlen.index(longest)] = 0
    return _dynamic_with(prefix, "incomplete literal/length code",
                         edit_lengths=edit)


def incomplete_distance(prefix):
    def edit(litlen, distance):
        distance[:] = [2, 2] + [0] * (len(distance) - 2)
    return _dynamic_with(prefix, "incomplete distance code (two of four)",
                         edit_lengths=edit, extra_distance=2)


def incomplete_cl(prefix):
    def edit(cl_lengths):
        shortest = min(n for n in cl_lengths if n)
        cl_lengths[cl_lengths.index(shortest)] = shortest + 1
    return _dynamic_with(prefix, "incomplete code-length code", edit_cl=edit)


def oversubscribed_cl(prefix):
    def edit(cl_lengths):
        longest = max(cl_lengths)
        if longest > 1:
            cl_lengths[cl_lengths.index(longest)] = longest - 1
        else:
            cl_lengths[cl_lengths.index(0)] = 1
    return _dynamic_with(prefix, "over-subscribed code-length code",
                         edit_cl=edit)


def repeat_first(prefix):
    return _dynamic_with(prefix, "repeat code 16 first",
                         edit_sequence=lambda s, lengths: [(16, 0)] + s)


def too_many_lengths(prefix):
    # Leave two zero lengths at the end, then ask for ten with code 17.
    def edit(sequence, lengths):
        return run_length(lengths[:-2]) + [(17, 7)]
    return _dynamic_with(prefix, "repeat past HLIT + HDIST",
                         edit_sequence=edit, extra_distance=2)


def fixed_symbol(prefix, symbol):
    writer = BitWriter()
    writer.bits(1, 1)
    writer.bits(1, 2)
    codes = canonical_codes(fixed_litlen_lengths())
    write_tokens(writer, prefix, codes,
                 canonical_codes(fixed_distance_lengths()))
    writer.huffman(codes[symbol])
    writer.align()
    writer.data(JUNK)
    return Malformed(f"fixed literal/length symbol {symbol}",
                     writer.getvalue(), False, BAD_CODE, len(expand(prefix)))


def fixed_distance_symbol(prefix, symbol):
    writer = BitWriter()
    writer.bits(1, 1)
    writer.bits(1, 2)
    codes = canonical_codes(fixed_litlen_lengths())
    distance_codes = canonical_codes(fixed_distance_lengths())
    write_tokens(writer, prefix, codes, distance_codes)
    writer.huffman(codes[257])
    writer.huffman(distance_codes[symbol])
    writer.align()
    writer.data(JUNK)
    return Malformed(f"fixed distance symbol {symbol}", writer.getvalue(),
                     False, BAD_CODE, len(expand(prefix)))


def missing_distance_code(prefix):
    """Single one-bit distance code, then the unused code 1."""
    if any(not isinstance(t, int) for t in prefix):
        raise ValueError("prefix must be literals only")
    writer = BitWriter()
    litlen, distance = dynamic_lengths(list(prefix) + [(3, 1)])
    litlen_codes, _ = dynamic_header(writer, 1, litlen, distance)
    write_tokens(writer, prefix, litlen_codes, None)
    writer.huffman(litlen_codes[length_symbol(3)[0]])
    writer.bits(1, 1)
    writer.align()
    writer.data(JUNK)
    return Malformed("distance code not in the table", writer.getvalue(),
                     False, BAD_CODE, len(prefix))


def no_distance_codes(prefix, hdist):
    """Literals only, with every distance length 0."""
    writer = BitWriter()
    litlen, _ = dynamic_lengths(list(prefix))
    litlen_codes, _ = dynamic_header(writer, 1, litlen, [0] * hdist)
    write_tokens(writer, prefix, litlen_codes, None)
    writer.huffman(litlen_codes[256])
    return Malformed(f"no distance code, HDIST {hdist}", writer.getvalue(),
                     False, OK, len(prefix))


def copy_without_distance_codes(prefix):
    """Every distance length 0, then a length code."""
    if any(not isinstance(t, int) for t in prefix):
        raise ValueError("prefix must be literals only")
    writer = BitWriter()
    litlen, _ = dynamic_lengths(list(prefix) + [(3, 1)])
    litlen_codes, _ = dynamic_header(writer, 1, litlen, [0] * 32)
    write_tokens(writer, prefix, litlen_codes, None)
    writer.huffman(litlen_codes[length_symbol(3)[0]])
    writer.bits(0, 1)
    writer.align()
    writer.data(JUNK)
    return Malformed("length code with no distance code declared",
                     writer.getvalue(), False, BAD_CODE, len(prefix))


def missing_end_of_block(prefix, literals):
    """A complete literal/length set of literals alone, without code 256."""
    writer = BitWriter()
    _prefix_block(writer, prefix)
    frequencies = [0] * 256
    for literal in literals:
        frequencies[literal] += 1
    litlen_codes, _ = dynamic_header(
        writer, 1, limited_lengths(frequencies, 15) + [0], [1])
    write_tokens(writer, literals, litlen_codes, None)
    writer.align()
    writer.data(JUNK)
    return Malformed("literal/length set without end-of-block code",
                     writer.getvalue(), False, BAD_CODE,
                     len(expand(prefix)))


def single_code_header(writer, final):
    """Write a dynamic header whose literal/length set is the end-of-block
    code alone, one bit long, and return that code."""
    litlen_codes, _ = dynamic_header(writer, final, [0] * 256 + [1], [1])
    return litlen_codes[256]


def single_code_then_one(prefix):
    """The one-bit end-of-block set, then a 1 bit where a code is due."""
    writer = BitWriter()
    _prefix_block(writer, prefix)
    single_code_header(writer, 1)
    writer.bits(1, 1)
    writer.align()
    writer.data(JUNK)
    return Malformed("one-bit end-of-block set, then code bit 1",
                     writer.getvalue(), False, BAD_CODE, len(expand(prefix)))


def distance_too_far(prefix, kind="fixed"):
    size = len(expand(prefix))
    writer = BitWriter()
    tokens = list(prefix) + [(5, size + 1)]
    if kind == "fixed":
        write_fixed(writer, tokens, 1)
    else:
        write_dynamic(writer, tokens, 1)
    stream = writer.getvalue() + JUNK
    return Malformed(f"distance {size + 1} after {size} bytes", stream,
                     False, BAD_DISTANCE, size)


def bad_isize(tokens, kind="dynamic"):
    data = expand(tokens)
    member = gzip_member(deflate([(kind, tokens)]), data, isize=len(data) + 1,
                         name=b"isize.bin")
    return Malformed("ISIZE one too large", member, True, BAD_TRAILER,
                     len(data))


def truncated(stream, gzip, cut, name, length=None):
    return Malformed(name, stream[:cut], gzip, TRUNCATED, length)
