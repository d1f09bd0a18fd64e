#!/usr/bin/env python3
# deliberate test bug (design review K6): in a copy of the metal revision's final DEF, one cell of release 2.1's
# base layers (the first clk_h gate of link 0's counters) is placed three sites east of where release 2.1 has it
import re
import sys

CELL = "_118383_"
SITES = 3
SITE_WIDTH = 54

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
pattern = re.compile(r"^(    - " + re.escape(CELL) + r" \S+ \+ (?:SOURCE \w+ \+ )?PLACED \( )(-?\d+)( -?\d+ \))", re.M)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"the cell {CELL} is placed {len(found)} times in {path}")
text = pattern.sub(lambda m: m.group(1) + str(int(m.group(2)) + SITES * SITE_WIDTH) + m.group(3), text)
with open(path, "w") as handle:
    handle.write(text)
print(f"{CELL} moved by {SITES} sites in {path}")
