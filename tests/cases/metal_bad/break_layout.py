#!/usr/bin/env python3
"""Writes a copy of a metal change's final DEF with one filler cell moved by a site and one held
net's M5 wire shifted by a track, which the metal report must refuse."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

filler = re.search(r'^(\s*- FILLER\S* \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \) \S+ ;)',
                   text, re.M)
if not filler:
    sys.exit('no filler cell to move')
text = text[:filler.start()] + filler.group(1) + str(int(filler.group(2)) + 54) + filler.group(3) + text[filler.end():]

nets = text.index('\nNETS ')
wire = re.compile(r'NEW M5 \( (\d+) (\d+) \) \( \* (\d+) \)')
found = wire.search(text, nets)
if not found:
    sys.exit('no M5 wire to shift')
x, y1, y2 = (int(value) for value in found.groups())
text = text[:found.start()] + f'NEW M5 ( {x + 48} {y1} ) ( * {y2} )' + text[found.end():]

open(target, 'w').write(text)
print(f'moved {filler.group(0).split()[1]} by 54 and an M5 wire at x {x} by 48')
