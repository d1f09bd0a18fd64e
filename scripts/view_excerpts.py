#!/usr/bin/env python3
"""Excerpts of the hand-off LEF and timing models: size, pins by edge and layer, obstructions against the notch,
and the arcs of chosen pins at one input slew and load. Exits 1 when an obstruction reaches into the notch."""

import argparse
import bisect
import collections
import fnmatch
import re
import sys


def read_lef(path):
    size = None
    pins = collections.defaultdict(list)
    obstructions = collections.defaultdict(list)
    supplies = set()
    pin = None
    layer = None
    blocked = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                supplies.add(pin)
            elif words[0] == "OBS":
                blocked = True
            elif words[0] == "END" and blocked:
                blocked = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if blocked:
                    obstructions[layer].append(box)
                elif pin:
                    pins[pin].append((layer, box))
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, supplies, obstructions


def edge(box, size, notch):
    x0, y0, x1, y1 = box
    width, height = size
    if y1 >= height:
        return "north"
    if y0 <= 0 and x1 <= notch[0]:
        return "south"
    if x0 <= 0:
        return "west"
    if x1 >= width and y0 >= notch[3]:
        return "east"
    if abs(x1 - notch[0]) < 1.0 and y1 <= notch[3]:
        return "notch west face"
    if abs(y0 - notch[3]) < 1.0 and x0 >= notch[0]:
        return "notch north face"
    return "inside"


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_liberty(path):
    """{pin: [{related, type, early, tables: {name: (variables, indices, values)}}]}"""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [numbers(index) for index in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
        templates[name] = (variables, indices)

    arcs = collections.defaultdict(list)
    for pin, body in re.findall(r"pin\(\"([^\"]+)\"\)\s*\{(.*?)\n    \}", text, re.S):
        for group in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            arc = {
                "related": (re.search(r"related_pin\s*:\s*\"([^\"]+)\"", group) or [None, ""])[1],
                "type": (re.search(r"timing_type\s*:\s*(\w+)", group) or [None, ""])[1],
                "early": "sdf_cond" in group,
                "tables": {},
            }
            for table, template, content in re.findall(r"(\w+)\((\w+)\)\s*\{(.*?)\}", group, re.S):
                variables, indices = templates.get(template, ([], []))
                own = [numbers(index) for index in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", content)]
                values = numbers(" ".join(re.findall(r"\"([^\"]*)\"", content.split("values", 1)[-1])))
                arc["tables"][table] = (variables, own or indices, values)
            arcs[pin].append(arc)
    return arcs


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return at, at + 1, (point - axis[at]) / (axis[at + 1] - axis[at])


def evaluate(table, slew, load):
    variables, indices, values = table
    if not variables:
        return values[0]
    points = [load if "capacitance" in variable else slew for variable in variables]
    if len(variables) == 1:
        low, high, share = interpolate(indices[0], points[0])
        return values[low] + share * (values[high] - values[low])
    row_low, row_high, row_share = interpolate(indices[0], points[0])
    column_low, column_high, column_share = interpolate(indices[1], points[1])
    columns = len(indices[1])

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--notch-shares", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the southeast notch as shares of the block's width and height")
    parser.add_argument("--grid", nargs=2, type=float, default=(0.054, 0.27), metavar=("SITE", "ROW"),
                        help="site width and row height that the notch corner is snapped to, um")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--pins", nargs="*", default=[], help="pin names or patterns")
    parser.add_argument("--slew", type=float, default=20.0, help="input slew, ps")
    parser.add_argument("--load", type=float, default=5.0, help="output load, fF")
    arguments = parser.parse_args()

    size, pins, supplies, obstructions = read_lef(arguments.lef)
    site, row = arguments.grid
    notch = (round(round(size[0] * (1.0 - arguments.notch_shares[0]) / site) * site, 4), 0.0, size[0],
             round(round(size[1] * arguments.notch_shares[1] / row) * row, 4))
    print(f"LEF size {size[0]:g} x {size[1]:g} um, notch x {notch[0]:g} to {notch[2]:g}, y {notch[1]:g} to {notch[3]:g}")

    print("pins by edge and layer")
    counts = collections.Counter()
    for name, shapes in pins.items():
        layer, box = shapes[0]
        counts[("supply" if name in supplies else edge(box, size, notch), layer)] += 1
    for (side, layer), count in sorted(counts.items()):
        print(f"  {side:16} {layer:4} {count:4}")

    print("obstructions by layer: rectangles, area um2, area in the notch um2")
    intruding = 0
    for layer, boxes in obstructions.items():
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        inside = sum(overlap(box, notch) for box in boxes)
        intruding += inside > 0
        print(f"  {layer:6} {len(boxes):6} {area:10.1f} {inside:8.3f}")

    for path in arguments.liberty:
        arcs = read_liberty(path)
        print(f"{path}: arcs at {arguments.slew:g} ps input slew and {arguments.load:g} fF load, ps (rise, fall)")
        for name in sorted(arcs):
            if not any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in arguments.pins):
                continue
            for arc in arcs[name]:
                parts = []
                for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    if table in arc["tables"]:
                        parts.append(f"{evaluate(arc['tables'][table], arguments.slew, arguments.load):8.1f}")
                if parts:
                    delay = "cell_rise" in arc["tables"] or "cell_fall" in arc["tables"]
                    side = ("min" if arc["early"] else "max") if delay else ""
                    print(f"  {name:18} {arc['type']:20} from {arc['related'] or '-':6} {side:5} {' '.join(parts)}")

    if intruding:
        print(f"FAIL obstructions reach into the notch on {intruding} layers")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
