#!/usr/bin/env python3
"""Counts the stuck-at faults that scan no longer covers in a metal revision: the new flip-flops are in no chain,
so in capture their value is not controlled, and every fault in the logic that they feed up to the next
registers is counted as not covered. This is an upper bound from structure alone; no pattern was simulated."""
import argparse
import sys
from collections import deque

sys.path.insert(0, __import__("os").path.dirname(__file__))
from check_logic import OUTPUT_PINS, SEQUENTIAL, read_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the revision")
    parser.add_argument("--table", required=True, help="the ECO table, which names the new flip-flops")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    rows = [line.rstrip("\n").split("\t") for line in open(args.table) if line.strip() and not line.startswith("#")]
    flops = sorted({(row[0], row[2]) for row in rows[1:] if row[2].endswith("_dffhqn") and row[3] == "QN"})
    if not flops:
        sys.exit(f"{args.table} names no new flip-flop")
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads.setdefault(net, []).append((name, pin))

    print(f"{'link':<5} {'flip-flop':<30} {'cells':>6} {'pins':>6} {'faults':>7} {'registers':>9}")
    total_faults = 0
    for link, flop in flops:
        if flop not in cells:
            sys.exit(f"no cell {flop} in {args.netlist}")
        start = cells[flop][1]["QN"]
        cone, registers = set(), set()
        queue = deque([start])
        seen = {start}
        while queue:
            net = queue.popleft()
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if master.startswith(SEQUENTIAL):
                    registers.add(name)
                    continue
                cone.add(name)
                for out_pin, out_net in pins.items():
                    if out_pin in OUTPUT_PINS and out_net and out_net not in seen:
                        seen.add(out_net)
                        queue.append(out_net)
        pin_count = sum(len([p for p, n in cells[name][1].items() if n]) for name in cone) + 1
        faults = 2 * pin_count
        total_faults += faults
        print(f"{link:<5} {flop:<30} {len(cone):>6} {pin_count:>6} {faults:>7} {len(registers):>9}")
    print(f"total {total_faults} stuck-at faults, an upper bound")


if __name__ == "__main__":
    main()
