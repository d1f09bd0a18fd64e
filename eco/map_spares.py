#!/usr/bin/env python3
"""Maps the counter hold logic of each link onto the spare groups of release 2.1 and writes the ECO table."""
import argparse
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
from hold_logic import LINKS, logic

# spare cell of each kind, and the kinds that can stand in for it with tied input pairs
PINS = {
    "NAND2": ["A", "B"], "NOR2": ["A", "B"], "INV": ["A"], "BUF": ["A"],
    "AOI22": ["A1", "A2", "B1", "B2"], "OAI22": ["A1", "A2", "B1", "B2"], "DFF": ["CLK", "D"],
}
OUTPUT = {"DFF": "QN"}
SPARE_KIND = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "buf": "BUF", "aoi22": "AOI22", "oai22": "OAI22",
              "dffhqn": "DFF"}
STAND_IN = {"NAND2": ["OAI22"], "NOR2": ["AOI22"], "INV": ["NAND2", "NOR2"]}
# a stand-in is taken only when it lies this much nearer than the closest cell of the kind itself (um)
STAND_IN_PENALTY = 4.0


def read_def(path):
    places, nets = {}, defaultdict(list)
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000,
                                                                int(match.group(4)) / 1000)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                if current is None:
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                    if inst != "PIN":
                        nets[current].append((inst.replace("\\", ""), pin))
                if "+" in line or line.rstrip().endswith(";"):
                    current = None
    return places, nets


def spares_of(places, area):
    found = []
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_(\w+?)_(\d+)_(\w+)$", name)
        if match and match.group(1) == area and match.group(3) in SPARE_KIND:
            found.append((name, SPARE_KIND[match.group(3)], x, y))
    return found


def anchor_points(cells, places, nets, centre):
    """place each logic cell at the mean of the pins it connects to, new nets by their other cells"""
    fixed = defaultdict(list)
    for label, kind, inputs, output, moves in cells:
        for inst, pin in moves:
            fixed[label].append(places[inst][1:])
        for net in inputs + [output]:
            if net.startswith("eco_"):
                continue
            points = [places[inst][1:] for inst, pin in nets.get(net, []) if inst in places]
            if points:
                fixed[label].append(min(points, key=lambda p: math.dist(p, centre)))
    position = {label: centre for label, *_ in cells}
    for label in position:
        if fixed[label]:
            position[label] = tuple(sum(c) / len(c) for c in zip(*fixed[label]))
    by_output = {output: label for label, kind, inputs, output, moves in cells}
    for _ in range(6):
        for label, kind, inputs, output, moves in cells:
            points = list(fixed[label])
            points += [position[by_output[net]] for net in inputs if net in by_output]
            points += [position[other] for other, k, ins, out, mv in cells if output in ins]
            if points:
                position[label] = tuple(sum(c) / len(c) for c in zip(*points))
    return position


def assign(cells, position, spares):
    free = {name: (kind, x, y) for name, kind, x, y in spares}
    chosen = {}
    # the flip-flop first, then the gates on the event paths, which have the least slack (clk_f to clk_h)
    order = sorted((c for c in cells if c[1] != "WIRE"),
                   key=lambda c: (c[1] != "DFF", "count" not in c[0], c[1] in ("NAND2", "NOR2", "INV")))
    for label, kind, inputs, output, moves in order:
        best = None
        for name, (spare_kind, x, y) in free.items():
            if spare_kind == kind:
                cost = math.dist((x, y), position[label])
            elif spare_kind in STAND_IN.get(kind, []):
                cost = math.dist((x, y), position[label]) + STAND_IN_PENALTY
            else:
                continue
            if best is None or cost < best[0]:
                best = (cost, name, spare_kind)
        if best is None:
            sys.exit(f"no spare left for {label} ({kind})")
        chosen[label] = (best[1], best[2])
        del free[best[1]]
    return chosen


def pin_rows(kind, spare_kind, inputs):
    if kind == spare_kind:
        return list(zip(PINS[kind], inputs))
    if kind in ("NAND2", "NOR2"):
        return [("A1", inputs[0]), ("A2", inputs[0]), ("B1", inputs[1]), ("B2", inputs[1])]
    if kind == "INV":
        return [("A", inputs[0]), ("B", inputs[0])]
    raise ValueError(kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--avoid", help="spare cells the router found no way into, one a line with its reason")
    args = parser.parse_args()

    avoid = set()
    if args.avoid:
        avoid = {line.split()[0] for line in open(args.avoid) if line.strip() and not line.startswith("#")}

    places, nets = read_def(args.def_file)
    rows = []
    for link in sorted(LINKS):
        cells = logic(link)
        for label, kind, inputs, output, moves in cells:
            for net in inputs + [output]:
                if not net.startswith("eco_") and net not in nets:
                    sys.exit(f"link {link} {label}: net {net} is not in the DEF")
            for inst, pin in moves:
                if inst not in places:
                    sys.exit(f"link {link} {label}: cell {inst} is not in the DEF")
        registers = [(x, y) for name, (master, x, y) in places.items()
                     if name.startswith(f"u_fec.gen_link[{link}].u_link_registers.")]
        centre = tuple(sum(c) / len(c) for c in zip(*registers))
        position = anchor_points(cells, places, nets, centre)
        spares = [spare for spare in spares_of(places, f"north_link{link}") if spare[0] not in avoid]
        chosen = assign(cells, position, spares)
        for label, kind, inputs, output, moves in cells:
            tap = "-" if output.startswith("eco_") else "auto"
            if kind != "WIRE":
                spare, spare_kind = chosen[label]
                for pin, net in pin_rows(kind, spare_kind, inputs):
                    rows.append((link, label, spare, pin, net, "-" if net.startswith("eco_") else "auto"))
                rows.append((link, label, spare, OUTPUT.get(spare_kind, "Y"), output, tap))
            for inst, pin in moves:
                rows.append((link, label, inst, pin, output, tap))

    with open(args.table, "w") as stream:
        stream.write("# written by eco/map_spares.py from the logic in eco/hold_logic.py and release 2.1's DEF\n")
        stream.write("link\tfunction\tinstance\tpin\tnet\ttap\n")
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")
    used = sorted({row[2] for row in rows if row[2].startswith("spare_")})
    print(f"{len(rows)} rows, {len(used)} spare cells in {len({u.rsplit('_', 1)[0] for u in used})} groups")


if __name__ == "__main__":
    main()
