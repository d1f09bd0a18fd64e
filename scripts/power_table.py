#!/usr/bin/env python3
"""Workload power at the typical corner by group, from a sign-off folder and the final netlist."""
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("signoff", type=Path, help="sign-off folder with report.json and power/instances.tsv")
parser.add_argument("--netlist", type=Path, required=True, help="final netlist (6_final.v)")
parser.add_argument("--design", type=Path, help="default: the design file of signoff/<top>.toml")
parser.add_argument("--limits", type=Path, help="default: signoff/<top>.limits.toml")
parser.add_argument("--divider", default="clk_h=u_clock_divider.u_gate_h.u_icg,clk_q=u_clock_divider.u_gate_q.u_icg",
                    help="divided clocks as name=clock gate instance below the two-link top, comma separated")
arguments = parser.parse_args()

TOLERANCE_MW = 0.01
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload\d)")


def fail(message):
    sys.exit(f"power_table: {message}")


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# sign-off figures
try:
    report = json.loads(read_text(arguments.signoff / "report.json"))
except json.JSONDecodeError as error:
    fail(f"{arguments.signoff / 'report.json'} is not JSON: {error}")
figures = report.get("figures", {})
wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
          "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
if missing:
    fail(f"report.json has no figure {', '.join(missing)}")
power_mw = figures["power_mw"]
top = report.get("top") or fail("report.json names no top")

# per-instance power, in W in the file
power = {}
table_path = arguments.signoff / "power" / "instances.tsv"
if not table_path.is_file():
    fail(f"{table_path} is missing")
with open(table_path) as source:
    rows = csv.reader(source, delimiter="\t")
    header = next(rows, None)
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table_path}: unexpected header {header}")
    for number, row in enumerate(rows, start=2):
        if len(row) != 6:
            fail(f"{table_path}:{number}: {len(row)} fields, expected 6")
        try:
            values = [float(field) * 1e3 for field in row[2:]]
        except ValueError:
            fail(f"{table_path}:{number}: unparsed number in {row[2:]}")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-3):
            fail(f"{table_path}:{number}: internal, switching and leakage do not add up to the total")
        if row[0] in power:
            fail(f"{table_path}:{number}: instance {row[0]} listed twice")
        power[row[0]] = (row[1], values)
if not power:
    fail(f"{table_path} has no instances")

# final netlist: ports and instances
text = read_text(arguments.netlist)
module = re.search(rf"\bmodule\s+{re.escape(top)}\b", text) or fail(f"{arguments.netlist} has no module {top}")
body = text[module.end():]
end = body.find("endmodule")
if end < 0:
    fail(f"{arguments.netlist}: module {top} has no endmodule")
body = re.sub(r"//[^\n]*", "", body[:end])
inputs = set()
instances = {}
statements = body.split(";")
for statement in statements[1:]:
    statement = statement.strip()
    if not statement:
        continue
    keyword = statement.split(None, 1)[0]
    if keyword in ("input", "output", "inout", "wire"):
        if keyword == "input":
            inputs.update(name.strip() for name in re.sub(r"\[[^\]]*\]", "", statement[5:]).split(","))
        continue
    found = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
    if not found:
        fail(f"{arguments.netlist}: unparsed statement '{statement[:80]}'")
    cell, name, pins = found.groups()
    connections = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
        if net and not net.startswith("{"):
            connections[pin] = net.strip().lstrip("\\")
    instances[name.lstrip("\\")] = (cell, connections)
if not instances:
    fail(f"{arguments.netlist}: no instances in module {top}")

design_path = arguments.design
if design_path is None:
    config_path = Path("signoff") / f"{top}.toml"
    try:
        design_path = Path(tomllib.loads(read_text(config_path))["design"])
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{config_path} names no design file: {error}")
try:
    design = json.loads(read_text(design_path))
except json.JSONDecodeError as error:
    fail(f"{design_path} is not JSON: {error}")
if design.get("top") != top:
    fail(f"{design_path} describes {design.get('top')}, not {top}")
macro_cells = set(design.get("macros", []))
if not macro_cells:
    fail(f"{design_path} names no macro")

# the two-link top stands alone or inside the three-link top, so a gate is found by its name below that top
dividers = {}
for item in arguments.divider.split(","):
    clock, _, gate = item.partition("=")
    found = [name for name in instances if gate and (name == gate or name.endswith("." + gate))]
    if len(found) != 1:
        fail(f"divider gate '{item}' is found {len(found)} times in the netlist")
    dividers[found[0]] = clock

# clock path drivers: buffer and inverter outputs and clock gate outputs
drivers = {}
for name, (cell, connections) in instances.items():
    if BUFFER.match(cell) and "Y" in connections and "A" in connections:
        drivers[connections["Y"]] = (name, connections["A"])
    elif cell.startswith("ICG") and "GCLK" in connections:
        drivers[connections["GCLK"]] = (name, connections.get("CLK"))


def trace_clock(name, net):
    gates = []
    seen = set()
    while net in drivers:
        if net in seen:
            fail(f"clock path of {name} loops at net {net}")
        seen.add(net)
        driver, net = drivers[net]
        if instances[driver][0].startswith("ICG"):
            gates.append(driver)
        if net is None:
            fail(f"clock gate {driver} has no clock input")
    if net not in inputs:
        fail(f"clock pin of {name} traces back to net {net}, driven by no buffer, clock gate or input port")
    return net, gates


def clock_net(net):
    return net in inputs or net in drivers and (CLOCK_TREE.match(drivers[net][0])
                                                or instances[drivers[net][0]][0].startswith("ICG"))


def classify(name, cell, connections):
    if cell in macro_cells:
        return "macros, Liberty power"
    if cell.startswith("ICG"):
        return "divider clock gates" if name in dividers else "enable clock gates"
    if CLOCK_TREE.match(name):
        return "clock tree buffers (clkbuf, clkload)"
    if name.startswith("spare_"):
        return "spare cells (spare)"
    if "CLK" in connections:
        root, gates = trace_clock(name, connections["CLK"])
        clock = root
        for gate in gates:
            clock = dividers.get(gate, clock)
        return clock, any(gate not in dividers for gate in gates)
    if re.match(r"^output\d+$", name) and clock_net(connections.get("A", "")):
        return "forwarded clock port buffers"
    if re.match(r"^hold\d+$", name):
        return "hold buffers (hold)"
    if re.match(r"^rebuffer\d+$", name):
        return "setup repair buffers (rebuffer)"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers (input, output)"
    return "other logic"


def register_label(key):
    clock, gated = key
    return f"{clock}, {'behind a clock gate' if gated else 'free-running'}"


totals = {}


def add(key, values):
    row = totals.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    row[0] += 1
    for index, value in enumerate(values):
        row[index + 1] += value


for name, (cell, connections) in instances.items():
    if name not in power:
        fail(f"instance {name} of the netlist has no row in {table_path}")
    if power[name][0] != cell:
        fail(f"instance {name} is {cell} in the netlist but {power[name][0]} in {table_path}")
    add(classify(name, cell, connections), power[name][1])
for name, (cell, values) in power.items():
    if name in instances:
        continue
    if not PHYSICAL.match(cell):
        fail(f"instance {name} ({cell}) of {table_path} is not in the netlist")
    add("fill, decap and tap cells", values)

# rows in print order, every register clock with a free-running and a gated row
roots = sorted({key[0] for key in totals if isinstance(key, tuple)} - set(dividers.values()))
register_keys = [(clock, gated) for clock in roots + list(dividers.values()) for gated in (False, True)]
GROUPS = [("clock", label) for label in ["clock tree buffers (clkbuf, clkload)", "divider clock gates",
                                         "enable clock gates", "forwarded clock port buffers"]]
GROUPS += [("registers", key) for key in register_keys]
GROUPS += [("logic", label) for label in ["hold buffers (hold)", "setup repair buffers (rebuffer)",
                                          "port buffers (input, output)", "spare cells (spare)",
                                          "other logic", "fill, decap and tap cells"]]
GROUPS += [("macros", "macros, Liberty power"), ("macros", "macros, modeled power")]
for _, key in GROUPS:
    totals.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
unplaced = set(totals) - {key for _, key in GROUPS}
if unplaced:
    fail(f"groups without a row: {sorted(map(str, unplaced))}")

# modeled macro power: what the figure holds beyond the instances, checked against the limits
instance_sum = [sum(values[index] for _, values in power.values()) for index in range(4)]
for index, figure in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
    if abs(instance_sum[index] - figures[figure]) > TOLERANCE_MW:
        fail(f"{figure} is {figures[figure]:.4f} but the instances add up to {instance_sum[index]:.4f} mW")
limits_path = arguments.limits or Path("signoff") / f"{top}.limits.toml"
try:
    limits = tomllib.loads(read_text(limits_path))
except tomllib.TOMLDecodeError as error:
    fail(f"{limits_path}: {error}")
per_macro = limits.get("power", {}).get("macro_mw", {})
macro_counts = {}
for name, (cell, _) in instances.items():
    if cell in macro_cells:
        macro_counts[cell] = macro_counts.get(cell, 0) + 1
modeled = power_mw - instance_sum[3]
expected = sum(count * per_macro.get(cell, 0.0) for cell, count in macro_counts.items())
if abs(modeled - expected) > TOLERANCE_MW:
    fail(f"power_mw exceeds the instance sum by {modeled:.4f} mW, but the limits model {expected:.4f} mW of macros")
totals["macros, modeled power"] = [sum(macro_counts.values()), None, None, None, modeled]

grand = sum(row[4] for row in totals.values())
if abs(grand - power_mw) > TOLERANCE_MW:
    fail(f"the groups add up to {grand:.4f} mW, power_mw is {power_mw:.4f} mW")


def cells(row):
    return [f"{value:9.4f}" if value is not None else f"{'-':>9}" for value in row[1:]]


labels = {key: register_label(key) if isinstance(key, tuple) else key for _, key in GROUPS}
width = max(len(label) for label in labels.values()) + 2
line = f"{'group':<{width}}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>8}"
modeled_text = " + ".join(f"{count} x {per_macro.get(cell, 0.0):g} mW ({cell})" for cell, count in macro_counts.items())
print(f"# workload power of {top} at TT by group, in mW, from {arguments.signoff} and {arguments.netlist}")
print(f"# power_mw {power_mw:.4f} = instances {instance_sum[3]:.4f} + modeled macro power {modeled_text}")
print(line)
sections = {"clock": "clock network", "registers": "registers", "logic": "combinational logic", "macros": "macros"}
section_sums = {}
for section, title in sections.items():
    print(title)
    subtotal = [0, 0.0, 0.0, 0.0, 0.0]
    for group_section, key in GROUPS:
        if group_section != section:
            continue
        row = totals[key]
        print(f"  {labels[key]:<{width - 2}}{row[0]:>7}{''.join(f' {text}' for text in cells(row))}"
              f"{100 * row[4] / power_mw:7.2f}%")
        subtotal[0] += row[0] if row[1] is not None else 0
        for index in range(1, 5):
            subtotal[index] += row[index] or 0.0
    section_sums[section] = subtotal[4]
    print(f"  {'subtotal':<{width - 2}}{subtotal[0]:>7}{''.join(f' {text}' for text in cells(subtotal))}"
          f"{100 * subtotal[4] / power_mw:7.2f}%")
print(f"{'total':<{width}}{len(power):>7}"
      f"{''.join(f' {value:9.4f}' for value in instance_sum[:3])} {grand:9.4f}{100 * grand / power_mw:7.2f}%")

# the sign-off's own grouping, for comparison
print()
print("# sign-off figures against the groups above, in mW")
for figure, section in [("clock_power_mw", "clock"), ("sequential_power_mw", "registers"),
                        ("combinational_power_mw", "logic"), ("macro_power_mw", "macros")]:
    print(f"{figure:<24}{figures[figure]:9.4f}  groups {section_sums[section]:9.4f}"
          f"  difference {section_sums[section] - figures[figure]:+8.4f}")
