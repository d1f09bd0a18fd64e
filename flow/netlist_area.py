#!/usr/bin/env python3
"""Cell counts and areas of a synthesized netlist, flip-flops by unit, and the outline that they give.

Combinational cells of a flat netlist carry no unit name, so units are counted by their flip-flops. Flip-flops
are counted at the size of the scan twins that replace them after the floorplan."""
import argparse
import fnmatch
import glob
import math
import os
import re
import sys
from collections import defaultdict

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def netlist_cells(path, top, known):
    cells = []
    inside = False
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            match = pattern.match(line)
            if match and match.group(1) in known:
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def unit_of(instance):
    # the three-link top holds the two-link top as u_fec
    parts = instance.split(".")
    if parts[0] == "u_fec":
        parts = parts[1:]
    if len(parts) < 2:
        return "(top)"
    if re.match(r"gen_link\[\d+\]$", parts[0]) and len(parts) > 2:
        return "gen_link[*]." + parts[1]
    return parts[0]


def is_register(cell):
    return re.match(r"(DFF|SDF|ASYNC_DFF)", cell) is not None


def scan_twin(cell, instance, sizes, excluded):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
    local = instance[len("u_fec."):] if instance.startswith("u_fec.") else instance
    if not match or any(fnmatch.fnmatchcase(local, pattern) for pattern in excluded):
        return cell
    twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    return twin if twin in sizes else cell


def snap(value, grid):
    return round(value / grid) * grid


def outline(area, utilization, aspect, notch_width, notch_height, margin):
    width = math.sqrt(area / (utilization * aspect))
    for _ in range(50):
        height = width * aspect
        core = (width - 2 * margin) * (height - 2 * margin) - notch_width * width * notch_height * height
        width *= math.sqrt(area / (utilization * core))
    width = snap(width, 20 * SITE_WIDTH)
    height = snap(width * aspect, 4 * ROW_HEIGHT)
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--frozen", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = lef_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
                      + [os.path.join(platform, "fakeregfile_32x46.lef")])
    cells = netlist_cells(arguments.netlist, arguments.top, sizes)
    if not cells:
        sys.exit(f"no cells of {arguments.top} found in {arguments.netlist}")

    excluded = os.environ.get("SCAN_EXCLUDE", "").split()
    cells = [(scan_twin(cell, instance, sizes, excluded), instance) for cell, instance in cells]

    units = defaultdict(lambda: [0, 0.0])
    total = [0, 0, 0.0]
    macros = [0, 0.0]
    vt = defaultdict(int)
    for cell, instance in cells:
        if cell.startswith("fakeregfile"):
            macros[0] += 1
            macros[1] += sizes[cell]
            continue
        total[0] += 1
        total[2] += sizes[cell]
        vt[cell.rsplit("_", 1)[-1]] += 1
        if is_register(cell):
            total[1] += 1
            row = units[unit_of(instance)]
            row[0] += 1
            row[1] += sizes[cell]

    lines = [f"{'unit (flip-flops only)':40s} {'flops':>8s} {'area_um2':>10s}"]
    for name in sorted(units):
        count, area = units[name]
        lines.append(f"{name:40s} {count:8d} {area:10.1f}")
    lines.append("")
    lines.append(f"{'':40s} {'cells':>8s} {'flops':>8s} {'area_um2':>10s}")
    lines.append(f"{'standard cells':40s} {total[0]:8d} {total[1]:8d} {total[2]:10.1f}")
    lines.append(f"{'macros':40s} {macros[0]:8d} {'':8s} {macros[1]:10.1f}")
    shares = ", ".join(f"{tag} {100.0 * count / total[0]:.1f}%" for tag, count in sorted(vt.items()))
    lines.append(f"threshold voltage: {shares}")

    settings = {key: float(os.environ[key]) for key in (
        "FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT", "NOTCH_WIDTH_SHARE", "NOTCH_HEIGHT_SHARE", "FLOORPLAN_MARGIN")}
    width, height = outline(total[2] + macros[1], settings["FLOORPLAN_UTILIZATION"], settings["FLOORPLAN_ASPECT"],
                            settings["NOTCH_WIDTH_SHARE"], settings["NOTCH_HEIGHT_SHARE"], settings["FLOORPLAN_MARGIN"])
    margin = settings["FLOORPLAN_MARGIN"]
    lines.append(f"outline: {width:.3f} x {height:.3f} um")
    if arguments.frozen:
        width, height = arguments.frozen
        lines.append(f"frozen outline: {width:.3f} x {height:.3f} um")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    with open(arguments.outline, "w") as out:
        source = "frozen" if arguments.frozen else f"from {os.path.basename(arguments.netlist)}"
        out.write(f"# {source} by flow/netlist_area.py\n")
        out.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = {margin:.3f} {margin:.3f} {width - margin:.3f} {height - margin:.3f}\n")


if __name__ == "__main__":
    main()
