#!/usr/bin/env python3
# deliberate test bug (design review S4): in a copy of the final DEF, the block reset bypass takes the inverted
# rst_n pin where it took the last plain synchronizer stage, so the asynchronous pin reaches the synchronous
# resets and the divider clear without the capture stages
import os
import re
import sys

# names below the two-link top, which stands alone or inside the three-link top
BYPASS = "u_reset_block.u_bypass"
PIN_INVERTER = "u_reset_block.u_pin_inv"

path = sys.argv[1]
with open(path) as handle:
    lines = handle.read().split("\n")
components_start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
components_end = lines.index("END COMPONENTS")
names = {line.split()[1] for line in lines[components_start + 1:components_end] if line.startswith("    - ")}
bypasses = [name for name in names if name == BYPASS or name.endswith("." + BYPASS)]
if len(bypasses) != 1:
    sys.exit(f"the reset bypass {BYPASS} is found {len(bypasses)} times in {path}")
prefix = bypasses[0][:-len(BYPASS)]
BYPASS = prefix + BYPASS
PIN_INVERTER = prefix + PIN_INVERTER
if PIN_INVERTER not in names:
    sys.exit(f"no component {PIN_INVERTER} in {path}")
nets_start = lines.index(next(line for line in lines if line.startswith("NETS ")))
nets_end = lines.index("END NETS")


def net_on(instance, pin):
    first = None
    for number in range(nets_start + 1, nets_end):
        if lines[number].startswith("    - "):
            first = number
        if first is not None and lines[number].rstrip().endswith(";"):
            head = " ".join(lines[first:number + 1]).split(" + ")[0]
            if (instance, pin) in re.findall(r"\( (\S+) (\S+) \)", head):
                return range(first, number + 1)
            first = None
    sys.exit(f"no net on {instance} {pin}")


settled = net_on(BYPASS, "A1")
raw = net_on(PIN_INVERTER, "Y")
for number in settled:
    lines[number] = lines[number].replace(f" ( {BYPASS} A1 )", "")
for number in raw:
    lines[number] = lines[number].replace(f"( {PIN_INVERTER} Y )", f"( {PIN_INVERTER} Y ) ( {BYPASS} A1 )")

# a new file, so that a linked copy of the build keeps its original
with open(path + ".damaged", "w") as handle:
    handle.write("\n".join(lines))
os.replace(path + ".damaged", path)
print(f"{BYPASS} A1 is on net {lines[raw[0]].split()[1]}")
