#!/usr/bin/env python3
"""Copy a sequential Liberty file with the clock gates' enable condition taken off their clock arcs."""

import argparse
import gzip
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    opener = gzip.open if arguments.source.endswith(".gz") else open
    with opener(arguments.source, "rt") as source:
        lines = source.readlines()

    # the condition leaves a gate that is held open by its test enable without a clock arc in OpenSTA, so
    # the clock would stop there in shift mode; it is dropped from the combinational arcs alone
    cell = ""
    group = ""
    timing_type = ""
    kept = []
    dropped = {}
    for line in lines:
        text = line.strip()
        match = re.match(r"cell\s*\(\s*(\S+?)\s*\)", text)
        if match:
            cell = match.group(1)
        if re.match(r"(timing|internal_power|pin|bus)\s*\(", text):
            group = text.split("(")[0].strip()
            timing_type = ""
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match:
            timing_type = match.group(1)
        if (text == CONDITION and group == "timing" and timing_type.startswith("combinational")
                and cell.startswith("ICG")):
            dropped[cell] = dropped.get(cell, 0) + 1
            continue
        kept.append(line)

    gates = {line_cell for line_cell in re.findall(r"^\s*cell\s*\(\s*(ICG\S*?)\s*\)", "".join(lines), re.M)}
    missing = sorted(gates - set(dropped))
    if not gates or missing:
        print(f"{arguments.source}: no clock arc condition found on {', '.join(missing) or 'any clock gate'}",
              file=sys.stderr)
        return 1

    with open(arguments.copy, "w") as copy:
        copy.writelines(kept)
    print(f"{arguments.copy}: condition dropped from {sum(dropped.values())} arcs of {len(dropped)} clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
