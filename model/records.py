# Match output records


def match_record(flow, pattern_id, offset):
    return (flow & 0xFFFF) << 48 | (pattern_id & 0xFFFF) << 32 | offset


def end_record(flow, status, length):
    tdata = (flow & 0xFFFF) << 48 | status << 32 | (length & 0xFFFFFFFF)
    return 1 << 64 | tdata


def body_records(flow, matches, status, length):
    """Records of one body: matches by offset and list order, then the end."""
    ordered = sorted(enumerate(matches),
                     key=lambda item: (item[1][0], item[0]))
    records = [match_record(flow, pid, offset)
               for _, (offset, pid) in ordered]
    records.append(end_record(flow, status, length))
    return records


def describe(record):
    tdata = record & ((1 << 64) - 1)
    flow = tdata >> 48
    if record >> 64:
        return f"end flow={flow:04x} status={(tdata >> 32) & 0xFFFF} " \
               f"length={tdata & 0xFFFFFFFF}"
    return f"match flow={flow:04x} id={(tdata >> 32) & 0xFFFF:04x} " \
           f"offset={tdata & 0xFFFFFFFF}"
