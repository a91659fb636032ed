#!/usr/bin/env python3
# Netlist copy without scan for equivalence

import re
import sys

LOCKUP = re.compile(r"\bDLLx1_ASAP7_75t_(\w+)\s+(\\?scan_lockup_\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def net(name):
    # end an escaped name with its space, or the closing parenthesis joins it
    return name + " " if name.startswith("\\") else name


def transparent(match):
    pins = dict(PIN.findall(match.group(3)))
    return f"BUFx2_ASAP7_75t_{match.group(1)} {match.group(2)} (.A({net(pins['D'])}), .Y({net(pins['Q'])}));"


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    # drop scan_out from the port list and keep it as an inner wire
    header_end = text.index(");")
    header = re.sub(r",\s*\\?scan_out\b\s*", " ", text[:header_end], count=1)
    text = header + text[header_end:]
    text, count = re.subn(r"^(\s*)output(\s*\[15:0\]\s*)scan_out\s*;", r"\1wire\2scan_out;",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"functional_netlist: no scan_out port in {source}")

    # Make the lockup latches buffers. They sit only on scan paths, which scan_en=0 shuts, and a
    # latch on a gated clock leaves the proof without an answer.
    text, lockups = LOCKUP.subn(transparent, text)

    open(target, "w").write(text)
    print(f"functional_netlist: {target}, scan_out removed, {lockups} lockup latches made buffers")


if __name__ == "__main__":
    main()
