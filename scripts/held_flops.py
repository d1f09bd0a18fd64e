#!/usr/bin/env python3
"""Flip-flops whose outputs do not toggle in the sign-off's workload activity, by register."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("activity", type=Path, help="activity.tcl of a sign-off folder")
parser.add_argument("--minimum", type=int, default=8, help="fewest bits without a second toggle that list a register")
arguments = parser.parse_args()

ENTRY = re.compile(r'^set "::so::activity\((?P<pin>[^)]*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
FLOP = re.compile(r"^(?P<register>.*?)(\[(?P<bit>\d+)\])?\$_(?P<kind>[A-Z0-9_]+)_\.(?P<pin>QN|CLK)$")
LINK = re.compile(r"gen_link\[\d+\]")


def fail(message):
    sys.exit(f"held_flops: {message}")


try:
    lines = arguments.activity.read_text().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.activity}: {error.strerror}")

# toggle rates per pin; the applying loop at the end of the file is skipped
rates = {}
for number, line in enumerate(lines, 1):
    if not line.startswith("set "):
        continue
    match = ENTRY.match(line)
    if not match:
        fail(f"line {number} is not an activity entry: {line[:80]}")
    try:
        rates[match["pin"].replace("\\", "")] = float(match["rate"])
        float(match["duty"])
    except ValueError:
        fail(f"line {number} has no number: {line[:80]}")

if "clk_f" not in rates or rates["clk_f"] <= 0:
    fail("no toggle rate of clk_f")
clock_rate = rates["clk_f"]

# the smallest rate in the run is one toggle
one_toggle = min(rate for rate in rates.values() if rate > 0)

flops = {}
for pin, rate in rates.items():
    match = FLOP.match(pin)
    if match:
        name = pin.rsplit(".", 1)[0]
        flops.setdefault(name, {})[match["pin"]] = rate
if not flops:
    fail("no flip-flop pins in the activity")


def clock_of(rate):
    share = rate / clock_rate
    for name, nominal in (("clk_f", 1.0), ("clk_h", 0.5), ("clk_q", 0.25)):
        if abs(share - nominal) < 0.02 * nominal:
            return name
    return f"gated, {share:.0%} of clk_f edges"


registers = {}
for name, pins in flops.items():
    if set(pins) != {"QN", "CLK"}:
        fail(f"{name} lacks the activity of {' and '.join(sorted({'QN', 'CLK'} - set(pins)))}")
    match = FLOP.match(name + ".QN")
    register = LINK.sub("gen_link[*]", match["register"])
    entry = registers.setdefault(register, {"bits": 0, "quiet": 0, "once": 0, "clocks": set()})
    entry["bits"] += 1
    toggles = round(pins["QN"] / one_toggle)
    if toggles == 0:
        entry["quiet"] += 1
    elif toggles == 1:
        entry["once"] += 1
    entry["clocks"].add(clock_of(pins["CLK"]))

print(f"{'register':60s} {'bits':>5s} {'none':>5s} {'once':>5s}  clock")
totals = [0, 0, 0]
for register in sorted(registers):
    entry = registers[register]
    counts = [entry["bits"], entry["quiet"], entry["once"]]
    totals = [total + count for total, count in zip(totals, counts)]
    if entry["quiet"] + entry["once"] >= arguments.minimum:
        print(f"{register:60s} {counts[0]:5d} {counts[1]:5d} {counts[2]:5d}  {', '.join(sorted(entry['clocks']))}")
print(f"{'all flip-flops':60s} {totals[0]:5d} {totals[1]:5d} {totals[2]:5d}")
