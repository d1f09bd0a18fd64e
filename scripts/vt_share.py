#!/usr/bin/env python3
"""Share of each threshold voltage among the placed standard cells of a DEF, against the SLVT limit."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--slvt-limit-pct", type=float, default=25.0)
arguments = parser.parse_args()

# fill, tap and decap cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

counts = {}
in_components = False
with open(arguments.def_file) as source:
    for line in source:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components or not line.lstrip().startswith("- "):
            continue
        master = line.split()[2]
        if PHYSICAL.match(master):
            continue
        found = FLAVOUR.search(master)
        flavour = found.group(1) if found else "macro"
        counts[flavour] = counts.get(flavour, 0) + 1

cells = sum(count for flavour, count in counts.items() if flavour != "macro")
if cells == 0:
    sys.exit("vt_share: no standard cells found in " + arguments.def_file)
names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
for flavour in ("L", "R", "SL", "SRAM"):
    count = counts.get(flavour, 0)
    print(f"vt {names[flavour]} cells {count} share {100.0 * count / cells:.1f}%")
print(f"vt macros {counts.get('macro', 0)}")
slvt = 100.0 * counts.get("SL", 0) / cells
verdict = "pass" if slvt <= arguments.slvt_limit_pct else "FAIL"
print(f"{verdict} slvt_share {slvt:.1f}% of {cells} cells, limit {arguments.slvt_limit_pct:.0f}%")
sys.exit(0 if verdict == "pass" else 1)
