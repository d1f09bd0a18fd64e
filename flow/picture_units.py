"""Layout picture with the units in colour and the clock tree on top, drawn from a DEF with the klayout module.

usage: picture_units.py [--placed] DEF PICTURE [WIDTH]

--placed draws a placed design, which has no clock tree yet.
"""

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_32x46.lef",
]

TRANSMIT = ["tx_ingress", "encoder_66b", "scrambler", "transcoder", "rs_encoder"]
TRANSMIT_GEARBOXES = ["tx_symbol_gearbox", "tx_pma_gearbox"]
RECEIVE = ["codeword_lock", "syndrome_unit", "codeword_buffer", "chien_forney", "detranscoder", "descrambler",
           "decoder_66b", "rx_egress", "link_registers"]
RECEIVE_GEARBOXES = ["rx_pma_gearbox", "rx_symbol_gearbox"]
# link reset, enable sequencing and the link clock gates go with the divider and the reset blocks
LINK_CLOCKING = ["reset_link", "link_control", "gate_f", "gate_h", "gate_q"]
# the names of the two-link top, found below the prefix of the divider's clk_h gate at either level
DIVIDER_GATE = "u_clock_divider.u_gate_h.u_icg"

# transmit, its gearboxes, receive, its gearboxes and the macros of each link
LINK_COLOURS = [
    (0x2f6fd6, 0x9cc4ff, 0xe07b00, 0xffd480, 0x8a4c00),
    (0x8a46d0, 0xd4b4f4, 0xc8283c, 0xff9ca8, 0x7c1826),
    (0x1a7f7a, 0x8fd8d0, 0xb8860b, 0xc8e08c, 0x5e4a06),
]
SOLVER_COLOUR = 0x2e9e3e
SOLVER_REGION_COLOUR = 0xa8f070


def colour_groups(links, solver_region, placed):
    """Groups as (name, label, colour) and the legend's columns."""
    if links > len(LINK_COLOURS):
        sys.exit(f"picture_units: {links} links, colours for {len(LINK_COLOURS)}")
    groups = []
    columns = []
    for link in range(links):
        transmit, transmit_gearboxes, receive, receive_gearboxes, _ = LINK_COLOURS[link]
        groups += [(f"tx{link}", f"LINK {link} TRANSMIT", transmit),
                   (f"txgb{link}", f"LINK {link} TX GEARBOXES", transmit_gearboxes),
                   (f"rx{link}", f"LINK {link} RECEIVE", receive),
                   (f"rxgb{link}", f"LINK {link} RX GEARBOXES", receive_gearboxes)]
        columns.append([f"tx{link}", f"txgb{link}", f"rx{link}", f"rxgb{link}"])
    groups += [("solver", "BM SOLVER", SOLVER_COLOUR), ("clock", "CLOCK AND RESET", 0x00d2d2),
               ("other", "OTHER CELLS", 0x5a5a5a), ("tree", "CLOCK TRUNK, BUFFERS", 0xffffff),
               ("leaf", "CLOCK LEAF NETS", 0xb8b8b8)]
    columns.append(["solver", "clock", "other"] + (["solver_region"] if solver_region else []))
    for link in range(links):
        groups.append((f"macro_rx{link}", f"LINK {link} MACROS", LINK_COLOURS[link][4]))
    if solver_region:
        groups.append(("solver_region", "SOLVER REGION", SOLVER_REGION_COLOUR))
    columns.append(([] if placed else ["tree", "leaf"]) + [f"macro_rx{link}" for link in range(links)])
    return groups, columns


def unit_groups(prefix, links):
    prefixes = {f"{prefix}u_bm_solver.": "solver", f"{prefix}u_clock_divider.": "clock",
                f"{prefix}u_reset_block.": "clock"}
    for link in range(links):
        for names, group in ((TRANSMIT, "tx"), (TRANSMIT_GEARBOXES, "txgb"), (RECEIVE, "rx"),
                             (RECEIVE_GEARBOXES, "rxgb")):
            for name in names:
                prefixes[f"{prefix}gen_link[{link}].u_{name}."] = f"{group}{link}"
        for name in LINK_CLOCKING:
            prefixes[f"{prefix}gen_link[{link}].u_{name}."] = "clock"
    return prefixes


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "inputs": set(), "outputs": set()}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "END" and words[1:] == [pin["name"]]:
                    if pin["use"] == "SIGNAL":
                        if pin["direction"] == "OUTPUT":
                            macro["outputs"].add(pin["name"])
                        else:
                            macro["inputs"].add(pin["name"])
                    pin = None
                elif pin is None and words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif pin is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
    if not masters:
        sys.exit("picture_units: no cells in the LEF files")
    return masters


def def_statements(lines):
    """Statements of a DEF section, each a list of words up to its semicolon."""
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and word != ";":
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)


def route_segments(words):
    """Straight wire pieces of a routed net as (x0, y0, x1, y1), vias and patches left out."""
    segments = []
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            last = None
            index += 2
            continue
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            end = words.index(")", index)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                segments.append((last[0], last[1], x, y))
            last = (x, y)
            index = end + 1
            continue
        if word in ("RECT", "VIRTUAL"):
            end = words.index(")", index)
            if word == "VIRTUAL":
                last = None
            index = end + 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        index += 1
    return segments


def read_def(path):
    components = {}
    nets = []
    ports = []
    regions = {}
    die = None
    units = 1000
    with open(path) as design:
        for line in design:
            if line.startswith("PINS "):
                ports = [words[1] for words in def_statements(design)]
            elif line.startswith("REGIONS "):
                for words in def_statements(design):
                    numbers = [int(word) for word in words[2:] if word.lstrip("-").isdigit()]
                    regions[words[1]] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                for words in def_statements(design):
                    name = words[1].replace("\\", "")
                    placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
                    if not placed:
                        sys.exit(f"picture_units: component {name} is not placed")
                    at = placed[0]
                    components[name] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
            elif line.startswith("NETS"):
                for words in def_statements(design):
                    name = words[1]
                    pins = []
                    index = 2
                    while index < len(words) and words[index] == "(":
                        pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
                        index += 4
                    clock = "USE" in words and words[words.index("USE") + 1] == "CLOCK"
                    segments = route_segments(words[index:]) if clock else []
                    nets.append((name, pins, clock, segments))
    if die is None or not components or not nets or not ports:
        sys.exit(f"picture_units: {path} has no die area, components, nets or pins")
    return units, die, components, nets, ports, regions


def main():
    arguments = sys.argv[1:]
    placed = "--placed" in arguments
    if placed:
        arguments.remove("--placed")
    if len(arguments) not in (2, 3):
        sys.exit(__doc__.strip())
    def_path, picture = arguments[0], arguments[1]
    width = int(arguments[2]) if len(arguments) == 3 else 1280
    for path in [def_path] + [os.path.join(PLATFORM, lef) for lef in LEFS]:
        if not os.path.isfile(path):
            sys.exit(f"picture_units: {path} is missing")

    masters = read_lef([os.path.join(PLATFORM, lef) for lef in LEFS])
    units, die, components, nets, ports, regions = read_def(def_path)
    for name, (master, _, _, _) in components.items():
        if master not in masters:
            sys.exit(f"picture_units: {name} is a {master}, which no LEF defines")

    # the prefix of the two-link top and the link count, one fr_tx_valid port per link
    gates = [name for name in components if name == DIVIDER_GATE or name.endswith("." + DIVIDER_GATE)]
    if len(gates) != 1:
        sys.exit(f"picture_units: the divider's clk_h gate {DIVIDER_GATE} is found {len(gates)} times in {def_path}")
    top_prefix = gates[0][:-len(DIVIDER_GATE)]
    links = sum(1 for port in ports if re.fullmatch(r"fr_tx_valid(\[\d+\])?", port))
    if links == 0:
        sys.exit(f"picture_units: {def_path} has no fr_tx_valid port")
    solver_region = regions.get("solver")
    if links > 2 and not solver_region:
        sys.exit(f"picture_units: {def_path} has {links} links and no solver region")
    groups, legend_columns = colour_groups(links, solver_region, placed)

    # registers and macros by name
    prefixes = unit_groups(top_prefix, links)
    group_of = {}
    physical = set()
    for name, (master, _, _, _) in components.items():
        cell = masters[master]
        if cell["class"].startswith("CORE SPACER") or cell["class"].startswith("CORE WELLTAP") \
                or not (cell["inputs"] or cell["outputs"]):
            physical.add(name)
        elif name.startswith(("clkbuf", "clkload")):
            group_of[name] = "tree"
        else:
            for prefix, group in prefixes.items():
                if name.startswith(prefix):
                    group_of[name] = group
                    break
    named = dict(group_of)
    for group in set(prefixes.values()):
        if group not in named.values():
            sys.exit(f"picture_units: no instance of group {group} in {def_path}")

    # combinational cells take the group of the nearest register in their fan-out, and those that feed no register
    # take the group of the nearest coloured cell in their fan-in
    drivers = {}
    loads = collections.defaultdict(list)
    driven_by = collections.defaultdict(list)
    for name, pins, _, _ in nets:
        driver = None
        sinks = []
        for instance, pin in pins:
            if instance == "PIN" or instance not in components:
                continue
            if pin in masters[components[instance][0]]["outputs"]:
                driver = instance
            else:
                sinks.append(instance)
        if driver is not None:
            drivers[name] = driver
            loads[driver].extend(sinks)
            for sink in sinks:
                driven_by[sink].append(driver)
    fill_of = {}
    for graph in (driven_by, loads):
        frontier = [name for name in components if name in group_of and group_of[name] != "tree"]
        while frontier:
            following = []
            for name in frontier:
                for neighbour in graph.get(name, ()):
                    if neighbour not in group_of and neighbour not in physical:
                        group_of[neighbour] = group_of[name]
                        following.append(neighbour)
            frontier = following
    for name in components:
        if name not in group_of and name not in physical:
            group_of[name] = "other"

    # fillers, decaps and taps take the group of the nearest logic cell in their row, so the units read as areas
    # rather than as speckle
    rows = collections.defaultdict(list)
    for name, (_, x, y, _) in components.items():
        rows[y].append((x, name))
    for row in rows.values():
        row.sort()
        logic = [(x, name) for x, name in row if name not in physical]
        if not logic:
            continue
        following = 0
        for x, name in row:
            if name not in physical:
                continue
            while following < len(logic) and logic[following][0] < x:
                following += 1
            neighbours = logic[max(0, following - 1):following + 1]
            nearest = min(neighbours, key=lambda cell: abs(cell[0] - x))
            fill_of[name] = group_of[nearest[1]]

    # shapes: cells by group, macros in a darker shade, clock wires and buffers on top
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("units")
    order = [group for group, _, _ in groups if group not in ("tree", "leaf", "other", "solver_region")]
    names = ["other"] + order + ["leaf", "tree"] + (["solver_region"] if solver_region else []) + ["legend"]
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}
    pixel = (die[2] - die[0]) / width
    counts = collections.Counter()
    for name, group in fill_of.items():
        if group != "tree":
            master, x, y, _ = components[name]
            w, h = (round(size * units) for size in masters[master]["size"])
            top.shapes(layers[group]).insert(db.Box(x, y, x + w, y + h))
    for name, group in group_of.items():
        master, x, y, orient = components[name]
        cell = masters[master]
        w, h = (round(size * units) for size in cell["size"])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(x, y, x + w, y + h)
        counts[group] += 1
        if cell["class"].startswith("BLOCK"):
            if "macro_" + group not in layers:
                sys.exit(f"picture_units: macro {name} is in group {group}, which has no macro shade")
            top.shapes(layers["macro_" + group]).insert(box)
        elif group == "tree":
            # a clock buffer is smaller than a pixel at this scale, so it is drawn as a square of four pixels
            centre = box.center()
            half = round(2 * pixel)
            top.shapes(layers["tree"]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        else:
            top.shapes(layers[group]).insert(box)
    # nets that feed clock buffers or gates are the trunk; the leaf nets to the registers are drawn thinner
    clock_nets = 0
    trunk_nets = 0
    for name, pins, clock, segments in nets:
        if not clock:
            continue
        clock_nets += 1
        trunk = any(group_of.get(instance) == "tree" or components.get(instance, ("",))[0].startswith("ICG")
                    for instance, pin in pins if instance != drivers.get(name))
        layer = layers["tree"] if trunk else layers["leaf"]
        trunk_nets += trunk
        wire = max(1, round((1.0 if trunk else 0.4) * pixel))
        for x0, y0, x1, y1 in segments:
            top.shapes(layer).insert(db.Box(min(x0, x1) - wire, min(y0, y1) - wire,
                                            max(x0, x1) + wire, max(y0, y1) + wire))
    if clock_nets == 0 and not placed:
        sys.exit(f"picture_units: {def_path} has no clock nets")

    # the solver region as a frame on top of the cells
    frame = round(2 * pixel)

    def frame_boxes(x0, y0, x1, y1):
        return (db.Box(x0, y0, x1, y0 + frame), db.Box(x0, y1 - frame, x1, y1),
                db.Box(x0, y0, x0 + frame, y1), db.Box(x1 - frame, y0, x1, y1))

    for x0, y0, x1, y1 in solver_region or []:
        for box in frame_boxes(x0, y0, x1, y1):
            top.shapes(layers["solver_region"]).insert(box)

    # legend below the die, sized to read after the picture is scaled to half its width
    column_width = (die[2] - die[0]) // len(legend_columns)
    row_height = round(32 * pixel)
    # four columns fit the die width at full size; a fifth, at three links, takes smaller text
    text_height = 22 * min(1.0, 4 / len(legend_columns)) * pixel / units
    generator = db.TextGenerator.default_generator()
    legend_top = die[1] - round(10 * pixel)
    labels = {group: label for group, label, _ in groups}
    for column, entries in enumerate(legend_columns):
        for row, group in enumerate(entries):
            x = die[0] + column * column_width
            y = legend_top - (row + 1) * row_height
            swatch = db.Box(x, y, x + round(22 * pixel), y + round(22 * pixel))
            if group == "solver_region":
                for box in frame_boxes(swatch.left, swatch.bottom, swatch.right, swatch.top):
                    top.shapes(layers[group]).insert(box)
            else:
                top.shapes(layers[group]).insert(swatch)
            text = generator.text(labels[group], layout.dbu, text_height)
            top.shapes(layers["legend"]).insert(text.moved(x + round(30 * pixel), y + round(1 * pixel)))
    rows_in_legend = max(len(entries) for entries in legend_columns)
    bottom = legend_top - rows_in_legend * row_height - round(12 * pixel)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    colours = {group: colour for group, _, colour in groups}
    colours["legend"] = 0xe0e0e0
    for group, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colours[group]
        properties.frame_color = colours["legend"] if group.startswith("macro") else colours[group]
        properties.dither_pattern = 0
        properties.width = 1 if group.startswith("macro") else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = round(4 * pixel)
    area = db.DBox(die[0] - margin, bottom, die[2] + margin, die[3] + margin).transformed(db.DCplxTrans(layout.dbu))
    height = round(width * area.height() / area.width())
    view.save_image_with_options(picture, width, height, 0, 2, 0, area, False)

    print(f"picture_units: {picture}, {width} x {height} pixels")
    print(f"names below '{top_prefix}', {links} links")
    print(f"clock nets: {trunk_nets} trunk, {clock_nets - trunk_nets} leaf")
    for x0, y0, x1, y1 in solver_region or []:
        print(f"solver region: x {x0 / units:.2f} to {x1 / units:.2f}, y {y0 / units:.2f} to {y1 / units:.2f} um")
    print("legend                 colour   cells  by name")
    named_counts = collections.Counter(named.values())
    for group, label, colour in groups:
        if group not in ("leaf", "solver_region") and not group.startswith("macro_"):
            print(f"{label:22} #{colour:06x} {counts[group]:6d} {named_counts.get(group, 0):8d}")
        else:
            print(f"{label:22} #{colour:06x}")


if __name__ == "__main__":
    main()
