#!/usr/bin/env python3
"""Checks that every net the metal-only step changed reaches all its pins through the resistors of an extracted
SPEF. A branch that the database reads as a separate piece leaves a pin with no resistive path to its driver, which
the layer comparison, made from shapes, does not see."""
import argparse
import collections
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--plan", required=True, help="the layout step's plan, which names the changed nets")
    args = parser.parse_args()

    # a net left with its driver alone carries no load and no parasitics
    changed = json.load(open(args.plan))["changed"]
    wanted = {name for name, entry in changed.items() if len(entry["connections"]) > 1}
    names, seen, split = {}, set(), []
    section = None
    net = None
    pins, resistors = [], []
    with open(args.spef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and re.fullmatch(r"\*\d+", words[0]) and len(words) == 2:
                names[words[0]] = words[1].replace("\\", "")
                continue
            if words[0] == "*D_NET":
                net = names.get(words[1], words[1].replace("\\", ""))
                pins, resistors, section = [], [], None
            elif net is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                if net in wanted:
                    seen.add(net)
                    links = collections.defaultdict(set)
                    for first, second in resistors:
                        links[first].add(second)
                        links[second].add(first)
                    reached, todo = {pins[0]}, [pins[0]] if pins else []
                    while todo:
                        for other in links[todo.pop()]:
                            if other not in reached:
                                reached.add(other)
                                todo.append(other)
                    apart = [pin for pin in pins if pin not in reached]
                    if apart:
                        split.append((net, len(apart), len(pins)))
                net = None
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                pins.append(words[1])
            elif section == "*RES" and len(words) >= 4:
                resistors.append((words[1], words[2]))
    missing = sorted(wanted - seen)
    for name, apart, total in split:
        print(f"net {name}: {apart} of {total} pins have no resistive path to the first")
    if missing:
        print(f"{len(missing)} changed nets are not in {args.spef}, such as {missing[:3]}")
    print(f"{len(seen)} changed nets checked, {len(split)} split")
    sys.exit(1 if split or missing else 0)


if __name__ == "__main__":
    main()
