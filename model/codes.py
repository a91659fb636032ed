# DEFLATE code tables

LENGTH_BASE = (3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258)
LENGTH_EXTRA = (0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0)
DISTANCE_BASE = (1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                 8193, 12289, 16385, 24577)
DISTANCE_EXTRA = (0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
                  7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13)
CODE_LENGTH_ORDER = (16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2,
                     14, 1, 15)

END_OF_BLOCK = 256
MAX_BITS = 15


def fixed_litlen_lengths():
    return [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8


def fixed_distance_lengths():
    return [5] * 32


def length_symbol(length):
    """Return (symbol, extra value, extra bits) of a copy length."""
    if not 3 <= length <= 258:
        raise ValueError(f"copy length {length} out of range")
    if length == 258:
        return 285, 0, 0
    index = 27
    while LENGTH_BASE[index] > length:
        index -= 1
    return 257 + index, length - LENGTH_BASE[index], LENGTH_EXTRA[index]


def distance_symbol(distance):
    """Return (symbol, extra value, extra bits) of a copy distance."""
    if not 1 <= distance <= 32768:
        raise ValueError(f"copy distance {distance} out of range")
    index = 29
    while DISTANCE_BASE[index] > distance:
        index -= 1
    return index, distance - DISTANCE_BASE[index], DISTANCE_EXTRA[index]


def canonical_codes(lengths):
    """Return a (code, length) pair per symbol, or None for length 0."""
    counts = [0] * (MAX_BITS + 1)
    for length in lengths:
        counts[length] += 1
    counts[0] = 0

    # find the first code of each length
    next_code = [0] * (MAX_BITS + 2)
    code = 0
    for bits in range(1, MAX_BITS + 1):
        code = (code + counts[bits - 1]) << 1
        next_code[bits] = code

    codes = []
    for length in lengths:
        if length:
            codes.append((next_code[length], length))
            next_code[length] += 1
        else:
            codes.append(None)
    return codes


def limited_lengths(frequencies, limit, complete=True):
    """Code lengths of at most `limit` bits by package-merge.

    A single used symbol gets length 1. With `complete` set, a second symbol
    also gets length 1 so that the set is complete.
    """
    lengths = [0] * len(frequencies)
    used = [s for s, f in enumerate(frequencies) if f]
    if not used:
        return lengths
    if len(used) == 1:
        lengths[used[0]] = 1
        if complete:
            lengths[1 if used[0] == 0 else 0] = 1
        return lengths
    if len(used) > (1 << limit):
        raise ValueError("too many symbols for the length limit")

    # merge packages level by level
    leaves = sorted((frequencies[s], (s,)) for s in used)
    current = list(leaves)
    for _ in range(limit - 1):
        packages = [(current[i][0] + current[i + 1][0],
                     current[i][1] + current[i + 1][1])
                    for i in range(0, len(current) - 1, 2)]
        current = sorted(leaves + packages)

    # count how often each symbol is chosen
    for _, symbols in current[:2 * len(used) - 2]:
        for s in symbols:
            lengths[s] += 1
    return lengths
