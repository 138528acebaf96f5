#!/usr/bin/env python3
"""Copies the frozen check's start and final listings and netlists, and the report, from a sign-off
run into a new folder, with one more cell's pins left unconnected in the final netlist, so that the
frozen check's cells_removed no longer matches and the metal report must refuse it."""

import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
(target / 'frozen').mkdir(parents=True, exist_ok=True)
shutil.copy(source / 'report.json', target / 'report.json')
for name in ('start.txt', 'final.txt', 'start.v'):
    shutil.copy(source / 'frozen' / name, target / 'frozen' / name)

text = (source / 'frozen' / 'final.v').read_text()
cell = re.search(r'^(\s*NAND2x1_ASAP7_75t_\w+\s+\S+\s*)\((.*?)\);', text, re.M | re.S)
if not cell:
    sys.exit('no NAND2 cell to cut off')
text = text[:cell.start()] + cell.group(1) + '();' + text[cell.end():]
(target / 'frozen' / 'final.v').write_text(text)
print(f'cut off {cell.group(1).split()[1]}')
