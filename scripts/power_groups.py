#!/usr/bin/env python3
# ======================================================================
# power_groups.py        Sign-off's power by group and kind
# ======================================================================

import json
import re
import sys

# Groups by instance name, as the flow's steps name what they add, then
# by cell
classes = [
    ('clock tree', r'^(clkbuf_|clkload|delaybuf_|channel_clock_|sram_clock_buffer_|ring_clock_pad_|clock_balance|.*_icg_delay_)'),
    ('hold buffers', r'^hold\d+'),
    ('slew buffers', r'^(place|wire|split|max_cap|max_length)\d+'),
    ('setup buffers', r'^(rebuffer|clone|gate_clone)\d+'),
    ('port buffers', r'^(input|output)\d+'),
]
cells = [
    ('SRAMs', r'^fakeram'),
    ('clock gates', r'^ICG'),
    ('registers', r'^(SDF|DFF|DHL|DLL|ASYNC)'),
    ('fill and taps', r'^(FILLER|DECAP|TAPCELL)'),
]


def group_of(instance, cell):
    for name, pattern in classes:
        if re.match(pattern, instance):
            return name
    for name, pattern in cells:
        if re.match(pattern, cell):
            return name
    return 'logic'


path = sys.argv[1]
totals = {}
rows = 0
with open(path) as table:
    header = table.readline().split()
    if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        sys.exit('FAIL %s: unexpected header %s' % (path, header))
    for line in table:
        instance, cell, internal, switching, leakage, total = line.split('\t')
        group = totals.setdefault(group_of(instance, cell), [0, 0.0, 0.0, 0.0, 0.0])
        group[0] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            group[index + 1] += float(value)
        rows += 1
if not rows:
    sys.exit('FAIL %s: no instance' % path)

grand = [sum(group[index] for group in totals.values()) for index in range(5)]
print('%-14s %7s %10s %10s %10s %10s %6s' % ('group', 'cells', 'internal', 'switching', 'leakage', 'total', 'share'))
for name, group in sorted(totals.items(), key=lambda item: -item[1][4]):
    print('%-14s %7d %8.2f mW %7.2f mW %7.3f mW %7.2f mW %5.1f%%' % (
        name, group[0], group[1] * 1e3, group[2] * 1e3, group[3] * 1e3, group[4] * 1e3, 100 * group[4] / grand[4]))
print('%-14s %7d %8.2f mW %7.2f mW %7.3f mW %7.2f mW' % (
    'total', grand[0], grand[1] * 1e3, grand[2] * 1e3, grand[3] * 1e3, grand[4] * 1e3))

# Sign-off adds each SRAM's stated power to its Liberty power, so its
# total is larger than the instances' sum by that figure
if len(sys.argv) > 2:
    figures = json.load(open(sys.argv[2]))['figures']
    remainder = figures['power_mw'] - grand[4] * 1e3
    print('%-14s %7s %10s %10s %10s %7.2f mW' % ('SRAMs, stated', '', '', '', '', remainder))
    print('%-14s %7s %10s %10s %10s %7.2f mW' % ('sign-off', '', '', '', '', figures['power_mw']))
