#!/usr/bin/env python3
# ======================================================================
# damage_model.py        Timing model with one output arc shortened
# ======================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

pin = text.index('pin ("m_axis_tdata[0]")')
arc = text.index('timing_type : rising_edge;', pin)
end = text.index('timing ()', arc) if 'timing ()' in text[arc:] else len(text)

# 10 ps off every delay of the arc
def shorten(match):
    numbers = [float(value) - 10.0 for value in re.findall(r'-?\d+\.\d+', match.group(2))]
    rows = match.group(2).count('"') // 2
    per_row = len(numbers) // rows
    lines = ['"%s"' % ', '.join('%.3f' % value for value in numbers[row * per_row:(row + 1) * per_row])
             for row in range(rows)]
    return match.group(1) + ', '.join(lines) + ');'

block = text[arc:end]
damaged, count = re.subn(r'(cell_(?:rise|fall) \(delay_template\) \{\s*index_1 \([^)]*\);\s*index_2 \([^)]*\);\s*values \()([^)]*)\);',
                         shorten, block)
if count != 2:
    sys.exit('found %d delay tables in the arc of m_axis_tdata[0]' % count)
open(target, 'w').write(text[:arc] + damaged + text[end:])
print('m_axis_tdata[0]: clk arc 10 ps shorter in %s' % target)
