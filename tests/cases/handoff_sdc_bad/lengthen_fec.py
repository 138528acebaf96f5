#!/usr/bin/env python3
"""Writes a copy of a func hand-off SDC whose FEC input budget is 100 ps longer, which the
hand-off SDC check must refuse. It is made from the current file, so that nothing else differs."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
line = re.compile(r'^(set_input_delay -clock \[get_clocks \{core_clk\}\] -max )([0-9.]+)'
                  r'( \[get_ports \{fec_data\[\*\] fec_valid\}\])$', re.M)
found = line.search(text)
if not found:
    sys.exit(f'no FEC input budget in {source}')
longer = f'{float(found.group(2)) + 100.0:.4f}'
text = text[:found.start()] + found.group(1) + longer + found.group(3) + text[found.end():]
open(target, 'w').write(f'# Copy of {source} with the FEC input budget 100 ps longer ({longer} for '
                       f'{found.group(2)}), written by tests/cases/handoff_sdc_bad/lengthen_fec.py\n' + text)
