#!/usr/bin/env python3
"""Hold buffers of a routed layout by endpoint class and inserting stage, from the tables of hold_buffers.tcl."""
import argparse
import os
import re
import statistics
import sys

CLASSES = {
    "scan_first": "first scan input",
    "scan_link": "inner scan link",
    "within": "within one clock",
    "crossing": "crossing between clocks",
    "macro": "macro input",
    "port": "port",
}
STAGES = {
    "cts": "clock tree (4_cts)",
    "grt": "global route (5_1_grt)",
    "fill": "detailed route/fill (5_3_fillcell)",
    "eco": "ECO (final)",
}
SLACK_BINS = [(None, -30), (-30, -20), (-20, -10), (-10, 0), (0, 3), (3, None)]
SKEW_BINS = [(None, -10), (-10, 0), (0, 10), (10, 20), (20, 30), (30, None)]
MARGIN_PS = 3.0
ENDPOINT_FIELDS = ["class", "slack", "without", "hold_delay", "hold_wire", "hold_cells", "launch_clock",
                   "capture_clock", "start", "launch_arrival", "capture_arrival", "crpr"]


def fail(message):
    sys.exit(f"hold buffers table: {message}")


def read_table(path, expected_mode):
    buffers = {}
    serves = []
    endpoints = {}
    inputs = {}
    mode = None
    count = None
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "mode" and len(fields) == 2:
                mode = fields[1]
            elif kind in ("def", "spef", "sdc") and len(fields) == 2:
                inputs[kind] = fields[1]
            elif kind == "buffers" and len(fields) == 2:
                count = int(fields[1])
            elif kind == "buffer" and len(fields) == 7:
                name, cell, root, sinks, upstream, downstream = fields[1:]
                buffers[name] = {"cell": cell, "root": root, "sinks": int(sinks),
                                 "others": [other for other in upstream.split(",") + downstream.split(",") if other]}
            elif kind == "serves" and len(fields) == 4:
                serves.append((fields[1], fields[2], fields[3]))
            elif kind == "endpoint" and len(fields) == 2 + len(ENDPOINT_FIELDS):
                row = dict(zip(ENDPOINT_FIELDS, fields[2:]))
                for key in ("slack", "without", "hold_delay", "hold_wire"):
                    row[key] = float(row[key])
                for key in ("launch_arrival", "capture_arrival", "crpr"):
                    row[key] = float(row[key]) if row[key] else None
                row["hold_cells"] = int(row["hold_cells"])
                row["mode"] = mode
                endpoints[fields[1]] = row
            else:
                fail(f"{path} line {number}: unparsed line '{line.rstrip()}'")
    if mode != expected_mode:
        fail(f"{path} is a table of mode {mode}, not {expected_mode}")
    if count is None or count != len(buffers):
        fail(f"{path} lists {len(buffers)} buffers of {count}, so the run stopped early")
    if set(inputs) != {"def", "spef", "sdc"}:
        fail(f"{path} does not name its DEF, SPEF and SDC")
    return inputs, buffers, serves, endpoints


def hold_names(path):
    names = set()
    inside = False
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read stage DEF {path}: {error.strerror}")
    with source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(hold\d+)\s", line)
                if found:
                    names.add(found.group(1))
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    return names


def summary(values):
    if not values:
        return ["-", "-", "-"]
    return [f"{min(values):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}"]


def histogram(values, bins):
    counts = []
    for low, high in bins:
        counts.append(sum(1 for value in values if (low is None or value >= low) and (high is None or value < high)))
    return [str(count) for count in counts]


def bin_label(low, high):
    if low is None:
        return f"<{high}"
    if high is None:
        return f">={low}"
    return f"{low}..{high}"


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                 for column, cell in enumerate(row)]
        print("  ".join(cells).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", required=True, help="table of the func mode run")
    parser.add_argument("--shift", required=True, help="table of the shift mode run")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--cts-def", required=True)
    parser.add_argument("--grt-def", required=True)
    parser.add_argument("--fill-def", required=True)
    parser.add_argument("--detail", help="tab-separated file with one row per hold buffer")
    arguments = parser.parse_args()

    func_inputs, func_buffers, func_serves, func_endpoints = read_table(arguments.func, "func")
    shift_inputs, shift_buffers, shift_serves, shift_endpoints = read_table(arguments.shift, "shift")
    for kind in ("def", "spef"):
        if func_inputs[kind] != shift_inputs[kind]:
            fail(f"the func and shift tables were made from different {kind.upper()} files")
    if os.path.realpath(arguments.final_def) != os.path.realpath(func_inputs["def"]):
        fail(f"the tables were made from {func_inputs['def']}, not {arguments.final_def}")
    if func_buffers.keys() != shift_buffers.keys():
        fail("the func and shift tables list different hold buffers")
    buffers = func_buffers
    both = func_endpoints.keys() & shift_endpoints.keys()
    if both:
        fail(f"{len(both)} endpoints are timed in both modes, for example {sorted(both)[0]}")
    endpoints = {**func_endpoints, **shift_endpoints}
    serves = func_serves + shift_serves
    for name, row in endpoints.items():
        if row["class"] not in CLASSES:
            fail(f"endpoint {name} has the unknown class {row['class']}")

    # stage by the first stage DEF that holds the instance name
    final_names = hold_names(arguments.final_def)
    if final_names != set(buffers):
        fail(f"the tables list {len(buffers)} hold buffers, {arguments.final_def} holds {len(final_names)}")
    stage_names = [("cts", hold_names(arguments.cts_def)), ("grt", hold_names(arguments.grt_def)),
                   ("fill", hold_names(arguments.fill_def))]
    for name, buffer in buffers.items():
        buffer["stage"] = next((stage for stage, names in stage_names if name in names), "eco")

    # a buffer takes the class of its served endpoint with the lowest slack without hold cells
    served = {name: set() for name in buffers}
    through_logic = 0
    for buffer, endpoint, sink in serves:
        if buffer not in served or endpoint not in endpoints:
            fail(f"serves row of {buffer} names an unknown buffer or endpoint {endpoint}")
        served[buffer].add(endpoint)
        through_logic += sink != endpoint
    order = list(CLASSES)
    for name, buffer in buffers.items():
        if not served[name]:
            fail(f"hold buffer {name} serves no timed endpoint")
        worst = min(served[name], key=lambda endpoint: (endpoints[endpoint]["without"],
                                                       order.index(endpoints[endpoint]["class"]), endpoint))
        buffer["class"] = endpoints[worst]["class"]
        buffer["worst"] = worst
        buffer["margin_only"] = all(endpoints[endpoint]["without"] >= MARGIN_PS for endpoint in served[name])

    print("# hold buffers by endpoint class and inserting stage, generated by scripts/hold_buffers.tcl and")
    print("# scripts/hold_buffers_table.py from")
    print(f"#   DEF {func_inputs['def']}")
    print(f"#   SPEF {func_inputs['spef']}")
    print(f"#   SDC {func_inputs['sdc']} (func), {shift_inputs['sdc']} (shift)")
    print("# hold slack at FF with propagated clocks: scan inputs and the scan enable tree in shift mode, every")
    print("# other endpoint in func mode, where scan_en is held at 0; the clock gates' libraries without the enable")
    print("# condition on their clock arcs, as sign-off reads them")
    print("# endpoints of a buffer: the sink pins forward through buffers; a sink inside logic serves, among the")
    print("# endpoints of the hold paths through it, the one with the lowest slack without hold cells")
    print("# class of a buffer: that of its endpoint with the lowest slack without hold cells (ties in table order)")
    print("# slack without hold cells: slack of the endpoint's worst hold path less the cell arc delays of the hold")
    print("# cells on it, or the lower value on the path through a sink inside logic. The wire delays of the nets")
    print("# the hold cells drive are not subtracted, because the sink would still sit at the end of a wire from")
    print("# the upstream driver; their median per endpoint is shown as 'wire ps'.")
    print("# stage: the first of 4_cts, 5_1_grt, 5_3_fillcell and the final DEF that holds the instance name")
    print(f"# margin-only: a buffer whose every endpoint would keep {MARGIN_PS:g} ps of slack without hold cells.")
    print("# macro input: the figures are estimates, since the macro's one typical Liberty view stands for FF.")
    print()

    total = len(buffers)
    print(f"hold buffers {total}, endpoints served {len(endpoints)}, sinks reached through logic {through_logic}")
    for stage, label in STAGES.items():
        count = sum(1 for buffer in buffers.values() if buffer["stage"] == stage)
        print(f"  stage {label}: {count}")
    print()

    # slack per class and stage
    groups = []
    for class_name in CLASSES:
        for stage in list(STAGES) + ["all"]:
            members = [name for name, buffer in buffers.items()
                       if buffer["class"] == class_name and (stage == "all" or buffer["stage"] == stage)]
            if not members or (stage == "all" and len({buffers[name]["stage"] for name in members}) == 1):
                continue
            group_endpoints = sorted(set().union(*(served[name] for name in members)))
            groups.append((class_name, stage, members, group_endpoints))
    groups.append(("all", "all", list(buffers), sorted(endpoints)))

    print("slack without hold cells (ps); endpoints: distinct endpoints served by the row's buffers, so an endpoint")
    print("served from two stages counts in both rows")
    header = ["class", "stage", "buffers", "margin-only", "endpoints", "min", "median", "max"] + \
        [bin_label(low, high) for low, high in SLACK_BINS]
    rows = []
    for class_name, stage, members, group_endpoints in groups:
        without = [endpoints[name]["without"] for name in group_endpoints]
        margin = sum(1 for name in members if buffers[name]["margin_only"])
        rows.append([CLASSES.get(class_name, "all"), stage, len(members), margin, len(group_endpoints)] +
                    summary(without) + histogram(without, SLACK_BINS))
    print_table(header, rows)
    print()

    print("slack with hold cells (ps), and the hold cells on the endpoint's worst hold path (median per endpoint)")
    header = ["class", "stage", "endpoints", "min", "median", "max"] + \
        [bin_label(low, high) for low, high in SLACK_BINS] + ["cells", "cell ps", "wire ps"]
    rows = []
    for class_name, stage, members, group_endpoints in groups:
        rows_of = [endpoints[name] for name in group_endpoints]
        slack = [row["slack"] for row in rows_of]
        rows.append([CLASSES.get(class_name, "all"), stage, len(group_endpoints)] + summary(slack) +
                    histogram(slack, SLACK_BINS) +
                    [f"{statistics.median(row['hold_cells'] for row in rows_of):g}",
                     f"{statistics.median(row['hold_delay'] for row in rows_of):.1f}",
                     f"{statistics.median(row['hold_wire'] for row in rows_of):.1f}"])
    print_table(header, rows)
    print()

    # endpoints by their own class
    serving = {}
    for buffer, names in served.items():
        for name in names:
            serving.setdefault(name, []).append(buffer)
    print("endpoints by their own class")
    header = ["class", "endpoints", "of buffers of another class", f"without <{MARGIN_PS:g} ps"]
    rows = []
    for class_name in CLASSES:
        names = [name for name, row in endpoints.items() if row["class"] == class_name]
        other = sum(1 for name in names if any(buffers[buffer]["class"] != class_name for buffer in serving[name]))
        needing = sum(1 for name in names if endpoints[name]["without"] < MARGIN_PS)
        rows.append([CLASSES[class_name], len(names), other, needing])
    print_table(header, rows)
    print()

    # clock arrival difference at the scan inputs
    print("scan inputs: capture minus launch clock arrival (ps), early launch and late capture arrival as the hold")
    print("check takes them, positive where the capturing flip-flop's clock is later; 'with CRPR' adds the credit")
    print("for the shared clock path (what the check sees). 'needing': slack without hold cells below "
          f"{MARGIN_PS:g} ps")
    header = ["class", "difference", "endpoints", "min", "median", "max", "capture later", "needing",
              "needing, later", "median needing"] + [bin_label(low, high) for low, high in SKEW_BINS]
    rows = []
    for class_name in ("scan_first", "scan_link"):
        names = [name for name, row in endpoints.items() if row["class"] == class_name]
        for label, credited in (("raw", False), ("with CRPR", True)):
            skew = [endpoints[name]["capture_arrival"] - endpoints[name]["launch_arrival"]
                    + (endpoints[name]["crpr"] if credited else 0.0) for name in names]
            needing = [value for name, value in zip(names, skew) if endpoints[name]["without"] < MARGIN_PS]
            later = sum(1 for value in skew if value > 0)
            rows.append([CLASSES[class_name], label, len(names)] + summary(skew) +
                        [f"{later} ({100.0 * later / len(skew):.0f}%)" if skew else "-", len(needing),
                         sum(1 for value in needing if value > 0),
                         f"{statistics.median(needing):.1f}" if needing else "-"] + histogram(skew, SKEW_BINS))
    print_table(header, rows)
    print()

    # clock pairs and ports
    print("endpoints of the data classes by launch and capture clock, and of the port class by port")
    pairs = {}
    for name, row in endpoints.items():
        if row["class"] in ("within", "crossing", "macro"):
            key = f"{CLASSES[row['class']]}: {row['launch_clock']} -> {row['capture_clock']}"
        elif row["class"] == "port":
            port = re.sub(r"\[[0-9]+\]$", "", row["start"] if "/" not in row["start"] else name)
            key = f"port: {port} ({row['mode']})"
        else:
            continue
        pairs[key] = pairs.get(key, 0) + 1
    for key in sorted(pairs):
        print(f"  {key}: {pairs[key]}")
    print()

    # other buffers on the chains of the hold buffers
    others = {}
    for buffer in buffers.values():
        for other in buffer["others"]:
            others[other] = re.sub(r"\d+$", "", other)
    roots = {}
    for name, buffer in buffers.items():
        roots.setdefault(buffer["root"], []).append(name)
    sizes = [len(names) for names in roots.values()]
    print(f"chains: {len(roots)} buffer chains from a driver hold the {total} hold buffers; hold buffers per chain "
          + ", ".join(f"{size}: {sizes.count(size)}" for size in sorted(set(sizes))))
    kinds = {}
    for kind in others.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"other buffers on those chains: {len(others)}"
          + ("" if not kinds else " (" + ", ".join(f"{kind}* {count}" for kind, count in sorted(kinds.items())) + ")"))

    if arguments.detail:
        with open(arguments.detail, "w") as detail:
            detail.write("# buffer\tcell\tstage\tclass\tendpoints\tworst_endpoint\twithout_ps\twith_ps\tmargin_only\n")
            for name in sorted(buffers, key=lambda name: int(name[4:])):
                buffer = buffers[name]
                worst = endpoints[buffer["worst"]]
                detail.write("\t".join([name, buffer["cell"], buffer["stage"], buffer["class"],
                                        str(len(served[name])), buffer["worst"], f"{worst['without']:.2f}",
                                        f"{worst['slack']:.2f}", str(int(buffer["margin_only"]))]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
