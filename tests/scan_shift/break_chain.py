#!/usr/bin/env python3
# ======================================================================
# break_chain.py        Netlist copy with one scan input tied low
# ======================================================================

import re
import sys


def main(source, target):
    text = open(source).read()
    flops = list(re.finditer(r"SDFH\w+_ASAP7_75t_\w+\s+(\S+)\s*\(", text))
    if not flops:
        sys.exit(f"no scan flop in {source}")

    # The flop in the middle of the file, so the break lies inside a chain
    flop = flops[len(flops) // 2]
    end = text.index(");", flop.end())
    body = text[flop.end():end]
    broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", body)
    if count != 1:
        sys.exit(f"{flop.group(1)} has no SI connection")
    open(target, "w").write(text[:flop.end()] + broken + text[end:])
    print(f"SI of {flop.group(1)} tied low")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
