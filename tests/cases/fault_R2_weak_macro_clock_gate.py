#!/usr/bin/env python3
# deliberate test bug (design review R2): in a copy of the final DEF, the gate of one macro clock pin becomes an
# ICGx1 that drives the pin through the old wire, with the tree buffers between them taken out
import os
import re
import sys

# names below the two-link top, which stands alone or inside the three-link top
GATE = r"gen_link\[0\].u_codeword_buffer.bank\[0\].write_gate.u_icg"
SINK = (r"gen_link\[0\].u_codeword_buffer.bank\[0\].ram.macro", "wclk")
DIVIDER_GATE = "u_clock_divider.u_gate_h.u_icg"
WEAK_CELL = "ICGx1_ASAP7_75t_L"
CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef")

path = sys.argv[1]
with open(path) as handle:
    lines = handle.read().split("\n")
units = int(next(line for line in lines if line.startswith("UNITS DISTANCE")).split()[3])


def section(keyword):
    start = lines.index(next(line for line in lines if line.startswith(keyword + " ")))
    return start, lines.index("END " + keyword)


# the prefix that leads to the divider's clk_h gate leads to the macro gate too
components_start, components_end = section("COMPONENTS")
names = {line.split()[1] for line in lines[components_start + 1:components_end] if line.startswith("    - ")}
gates = [name for name in names if name == DIVIDER_GATE or name.endswith("." + DIVIDER_GATE)]
if len(gates) != 1:
    sys.exit(f"the divider's clk_h gate {DIVIDER_GATE} is found {len(gates)} times in {path}")
prefix = gates[0][:-len(DIVIDER_GATE)]
GATE = prefix + GATE
SINK = (prefix + SINK[0], SINK[1])
if GATE not in names or SINK[0] not in names:
    sys.exit(f"no component {GATE} or {SINK[0]} in {path}")

# statements of the NETS section: first and last line, and the connections before the first '+'
nets_start, nets_end = section("NETS")
statements = []
first = None
for number in range(nets_start + 1, nets_end):
    if lines[number].startswith("    - "):
        first = number
    if first is not None and lines[number].rstrip().endswith(";"):
        statements.append((first, number))
        first = None


def connections(net):
    head = " ".join(lines[net[0]:net[1] + 1]).split(" + ")[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def net_on(instance, pin):
    for net in statements:
        if (instance, pin) in connections(net):
            return net
    sys.exit(f"no net on {instance} {pin}")


# from the gate output through the tree buffers to the macro pin
buffers = []
buffer_nets = []
net = net_on(GATE, "GCLK")
while SINK not in connections(net):
    loads = [c for c in connections(net) if c[0] != GATE and c[1] != "Y"]
    if len(loads) != 1 or loads[0][1] != "A":
        sys.exit(f"the gate output reaches {loads}, not one buffer")
    buffers.append(loads[0][0])
    buffer_nets.append(net)
    net = net_on(loads[0][0], "Y")
if not buffers:
    sys.exit("the gate drives the macro pin already")
drop = set()
for first, last in buffer_nets:
    drop.update(range(first, last + 1))

# components: the weak gate, and no buffers
components_start, components_end = section("COMPONENTS")
for number in range(components_start + 1, components_end):
    fields = lines[number].split()
    if fields[:2] == ["-", GATE]:
        x, y, orientation = int(fields[-5]), int(fields[-4]), fields[-2]
        lines[number] = lines[number].replace(fields[2], WEAK_CELL)
    elif len(fields) > 1 and fields[0] == "-" and fields[1] in buffers:
        drop.add(number)
lines[components_start] = f"COMPONENTS {int(lines[components_start].split()[1]) - len(buffers)} ;"
lines[nets_start] = f"NETS {int(lines[nets_start].split()[1]) - len(buffer_nets)} ;"

# centre of the largest GCLK shape of the weak cell, placed as the gate was
with open(CELL_LEF) as handle:
    macro = handle.read().split(f"MACRO {WEAK_CELL}\n")[1].split(f"END {WEAK_CELL}\n")[0]
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", macro).groups())
port = macro.split("PIN GCLK")[1].split("END GCLK")[0]
rects = [[float(value) for value in rect] for rect in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", port)]
x1, y1, x2, y2 = max(rects, key=lambda r: (r[2] - r[0]) * (r[3] - r[1]))
pin_x, pin_y = (x1 + x2) / 2, (y1 + y2) / 2
if orientation in ("S", "FN"):
    pin_x = width - pin_x
if orientation in ("S", "FS"):
    pin_y = height - pin_y
pin_x, pin_y = x + round(pin_x * units), y + round(pin_y * units)

# the old wire starts at the last buffer's output; an M1 path from the gate pin reaches it
first, last = net
route = " ".join(lines[first:last + 1]).split("+ ROUTED ")[1]
start_x, start_y = (int(value) for value in re.match(r"\S+ \( (\d+) (\d+)", route).groups())
for number in range(first, last + 1):
    lines[number] = lines[number].replace(f"( {buffers[-1]} Y )", f"( {GATE} GCLK )")
lines[last] = lines[last].rstrip()[:-1].rstrip() + f"\n      NEW M1 ( {pin_x} {pin_y} ) ( {start_x} * ) ( * {start_y} ) ;"

# a new file, so that a linked copy of the build keeps its original
with open(path + ".damaged", "w") as handle:
    handle.write("\n".join(line for number, line in enumerate(lines) if number not in drop))
os.replace(path + ".damaged", path)
print(f"{GATE} is now {WEAK_CELL} driving {' '.join(SINK)}; buffers removed: {' '.join(buffers)}")
