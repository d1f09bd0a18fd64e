"""Layout picture of a metal revision: cells in grey, macros darker, the spare cells in use and the changed nets'
wiring on top, drawn from the revision's final DEF and the layout step's plan with the klayout module.

usage: picture_changes.py DEF PLAN PICTURE [WIDTH]
"""

import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_32x46.lef"]
COLOURS = {"cells": 0x4a4a4a, "macros": 0x2a4a7a, "new": 0xffd400, "branch": 0x00e0ff, "cut": 0xff5050,
           "spares": 0xff40ff, "legend": 0xe0e0e0}
LABELS = {"new": "NEW NETS", "branch": "BRANCHES OF EXISTING NETS", "cut": "NETS THAT ONLY LOSE PINS",
          "spares": "SPARE CELLS IN USE"}


def sizes(paths):
    result = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                result[macro] = (float(words[1]), float(words[3]))
    return result


def statements(stream):
    words = []
    for line in stream:
        if line.startswith("END "):
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def segments(words):
    """straight pieces of a net's wiring as (layer, x0, y0, x1, y1)"""
    pieces, last, layer, index = [], None, None, 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, last = words[index + 1], None
            index += 2
        elif word == "(" and index + 3 < len(words) and words[index + 3] == ")":
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            if last is not None and (x, y) != last:
                pieces.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index += 4
        elif word == "RECT":
            index = words.index(")", index) + 1
        else:
            index += 1
    return pieces


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.strip())
    def_path, plan_path, picture = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 1280
    plan = json.load(open(plan_path))
    changed = plan["changed"]
    spares = {row["instance"] for row in plan["rows"] if row["instance"].startswith("spare_")}
    base_paths = {name: set(entry["paths"]) for name, entry in changed.items()}
    masters = sizes([os.path.join(PLATFORM, lef) for lef in LEFS])

    components, wires, die, units = {}, {}, None, 1000
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                for words in statements(stream):
                    at = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")][0]
                    components[words[1].replace("\\", "")] = (words[2], int(words[at + 2]), int(words[at + 3]),
                                                              words[at + 5])
            elif line.startswith("NETS"):
                for words in statements(stream):
                    if words[1] in changed:
                        text = " ".join(words)
                        start = text.find("+ ROUTED")
                        paths = [path.strip() for path in re.split(r"\+ ROUTED|NEW", text[start:])[1:]] \
                            if start >= 0 else []
                        wires[words[1]] = [path for path in paths if path not in base_paths[words[1]]]
    missing = sorted(set(changed) - set(wires))
    if die is None or not components or missing:
        sys.exit(f"picture_changes: {def_path} lacks the die, the components or nets {missing[:3]}")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("changes")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    pixel = (die[2] - die[0]) / width
    for name, (master, x, y, orient) in components.items():
        w, h = (round(size * units) for size in masters.get(master, (0, 0)))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        kind = "macros" if master.startswith("fakeregfile") else "spares" if name in spares else "cells"
        box = db.Box(x, y, x + w, y + h)
        if kind == "spares":
            centre = box.center()
            half = round(3 * pixel)
            box = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        top.shapes(layers[kind]).insert(box)
    counts = {"new": 0, "branch": 0, "cut": 0}
    wire = max(1, round(0.8 * pixel))
    for name, entry in changed.items():
        kind = "new" if entry["new"] else "branch" if entry["routed"] else "cut"
        counts[kind] += 1
        pieces = [piece for path in wires[name] for piece in segments(("NEW " + path).split())]
        if kind == "cut":
            pieces = [piece for path in entry["paths"] for piece in segments(("NEW " + path).split())]
        for _, x0, y0, x1, y1 in pieces:
            top.shapes(layers[kind]).insert(db.Box(min(x0, x1) - wire, min(y0, y1) - wire,
                                                   max(x0, x1) + wire, max(y0, y1) + wire))

    generator = db.TextGenerator.default_generator()
    row_height = round(32 * pixel)
    legend_top = die[1] - round(10 * pixel)
    for row, kind in enumerate(LABELS):
        x = die[0] + (row % 2) * (die[2] - die[0]) // 2
        y = legend_top - (row // 2 + 1) * row_height
        top.shapes(layers[kind]).insert(db.Box(x, y, x + round(22 * pixel), y + round(22 * pixel)))
        text = generator.text(LABELS[kind], layout.dbu, 22 * pixel / units)
        top.shapes(layers["legend"]).insert(text.moved(x + round(30 * pixel), y + round(pixel)))
    bottom = legend_top - 2 * row_height - round(12 * pixel)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = COLOURS[kind]
        properties.frame_color = COLOURS[kind]
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = round(4 * pixel)
    area = db.DBox(die[0] - margin, bottom, die[2] + margin, die[3] + margin).transformed(db.DCplxTrans(layout.dbu))
    height = round(width * area.height() / area.width())
    view.save_image_with_options(picture, width, height, 0, 2, 0, area, False)
    print(f"picture_changes: {picture}, {width} x {height} pixels, {counts['new']} new nets, {counts['branch']} "
          f"branched, {counts['cut']} that only lose pins, {len(spares)} spare cells")


if __name__ == "__main__":
    main()
