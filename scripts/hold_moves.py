#!/usr/bin/env python3
# ======================================================================
# hold_moves.py        Hold slack moves between two extractions
# ======================================================================

import sys

# Each file holds lines of endpoint, slack in ps and class, as
# scripts/eco_hold_need.tcl writes them with DUMP set


def read(path):
    found = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 3:
                sys.exit('FAIL %s: unparsed line %r' % (path, line))
            found[fields[0]] = (float(fields[1]), fields[2])
    if not found:
        sys.exit('FAIL %s: no endpoint' % path)
    return found


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


before = read(sys.argv[1])
after = read(sys.argv[2])
window = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0

# Endpoints below the window at both sides, moved by the later route
moves = {}
for name, (slack, group) in before.items():
    if name in after and slack < window and after[name][0] < window:
        moves.setdefault(group, []).append(after[name][0] - slack)

print('%-14s %6s %8s %8s %8s %8s %8s' % ('class', 'count', 'min', 'p1', 'p10', 'median', 'max'))
for group, values in sorted(moves.items()):
    print('%-14s %6d %+8.1f %+8.1f %+8.1f %+8.1f %+8.1f' % (
        group, len(values), min(values), percentile(values, 0.01), percentile(values, 0.1),
        percentile(values, 0.5), max(values)))
