#!/usr/bin/env python3
"""Compares the next state of every register of release 2.1's netlist with the ECO table applied against the
resynthesized patched RTL, by bit-parallel simulation from random and biased register states."""
import argparse
import collections
import glob
import gzip
import random
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL", "fakeregfile")
HELD_LOW = ("test_mode", "scan_en", "scan_enable")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*)\s*\)", body):
            pin, connection = pin_match.group(1), pin_match.group(2).strip()
            if connection.startswith("{"):
                parts = [part.strip() for part in connection[1:-1].split(",")]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part.lstrip("\\")
            else:
                pins[pin] = connection.lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells


def read_functions(liberty_dir):
    functions = {}
    files = [f for f in glob.glob(f"{liberty_dir}/asap7sc7p5t_*_SS_nldm_*.lib*") if "FAKE" not in f]
    if not files:
        sys.exit(f"no Liberty files in {liberty_dir}")
    for path in files:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            outputs = {}
            for pin_match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', body, re.S):
                outputs[pin_match.group(1)] = pin_match.group(2)
            if outputs:
                functions[cell_match.group(1)] = outputs
    return functions


class Simulator:
    def __init__(self, functions):
        self.functions = functions
        self.compiled = {}

    def cell(self, master):
        if master not in self.compiled:
            if master not in self.functions:
                sys.exit(f"no function for {master}")
            result = {}
            for output, function in self.functions[master].items():
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                if names:
                    result[output] = (names, eval(f"lambda {','.join(names)}: ({expression}) & MASK", {"MASK": MASK}))
                else:
                    constant = MASK if expression.strip() == "1" else 0
                    result[output] = ([], lambda constant=constant: constant)
            self.compiled[master] = result
        return self.compiled[master]

    def run(self, cells, state, inputs):
        value = {}
        driven = set()
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("rdata_out"):
                    driven.add(net)
        for name, (master, pins) in cells.items():
            if master.startswith("fakeregfile"):
                for pin, net in pins.items():
                    if pin.startswith("rdata_out"):
                        value[net] = state.setdefault(f"{name}/{pin}", random.getrandbits(WIDTH))
            elif master.startswith("ICG"):
                value[pins["GCLK"]] = 0
            elif master.startswith(SEQUENTIAL):
                stored = state.setdefault(name, random.getrandbits(WIDTH))
                if "QN" in pins:
                    value[pins["QN"]] = ~stored & MASK
                if "Q" in pins:
                    value[pins["Q"]] = stored
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if net and net not in driven and net not in value:
                    value[net] = inputs.setdefault(net, 0 if net.startswith(HELD_LOW) else random.getrandbits(WIDTH))
        waiting, users, ready = {}, collections.defaultdict(list), []
        for name, (master, pins) in cells.items():
            if master.startswith(SEQUENTIAL):
                continue
            needed = {pins[p] for output, (names, _) in self.cell(master).items() for p in names if pins.get(p)}
            missing = [net for net in needed if net not in value]
            waiting[name] = len(missing)
            for net in missing:
                users[net].append(name)
            if not missing:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = cells[name]
            for output, (names, function) in self.cell(master).items():
                net = pins.get(output)
                if not net:
                    continue
                value[net] = function(*[value.get(pins.get(p, ""), 0) for p in names])
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if users:
            sys.exit(f"{len(users)} nets never settle (a loop or an undriven cell), such as {sorted(users)[:4]}")
        return {name: value.get(pins.get("D")) for name, (master, pins) in cells.items()
                if master.startswith(SEQUENTIAL) and not master.startswith(("ICG", "fakeregfile")) and "D" in pins}


def biased_state(state, links, seed):
    """requests and pending addresses near the decoded values, which random bits almost never reach"""
    rng = random.Random(seed)
    for link in links:
        requests, addresses, statuses = [], [], []
        for _ in range(WIDTH):
            opcode = rng.choice([1, 2, 1, 2, 0, 3, rng.getrandbits(8)])
            address = rng.choice(list(range(8)) + [6, 6, 6, rng.getrandbits(8)])
            requests.append(opcode << 8 | address << 16 | rng.getrandbits(8) << 24)
            addresses.append(rng.choice(list(range(8)) + [6, 6, rng.getrandbits(8)]))
            statuses.append(rng.choice([0x80, 0x81, 0x82, rng.getrandbits(8)]))
        prefix = f"u_fec.gen_link[{link}]."
        for bit in range(8, 32):
            state[f"{prefix}u_tx_ingress.req_word[{bit}]$_DFF_P_"] = sum(
                1 << lane for lane, word in enumerate(requests) if word >> bit & 1)
        for bit in range(8):
            state[f"{prefix}u_link_registers.pend_addr[{bit}]$_DFF_P_"] = sum(
                1 << lane for lane, word in enumerate(addresses) if word >> bit & 1)
            state[f"{prefix}u_link_registers.pend_status[{bit}]$_DFF_P_"] = sum(
                1 << lane for lane, word in enumerate(statuses) if word >> bit & 1)


def apply_table(cells, path):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    header, rows = rows[0], rows[1:]
    if header[:6] != ["link", "function", "instance", "pin", "net", "tap"]:
        sys.exit(f"{path}: unexpected header {header}")
    registers = {}
    for link, function, instance, pin, net, tap in rows:
        if instance not in cells:
            sys.exit(f"{path}: no cell {instance}")
        master, pins = cells[instance]
        pins = dict(pins)
        pins[pin] = net
        cells[instance] = (master, pins)
        if master.startswith("DFF") and pin == "D":
            registers[instance] = f"u_fec.gen_link[{link}].u_link_registers.counter_hold$_DFFE_PP_"
    return registers, sorted({int(row[0]) for row in rows})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="release 2.1's final netlist")
    parser.add_argument("--reference", required=True, help="the resynthesized patched RTL")
    parser.add_argument("--table", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--rounds", type=int, default=8)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    fixed = read_netlist(args.netlist)
    reference = read_netlist(args.reference)
    spares, links = apply_table(fixed, args.table)
    missing = [r for r in spares.values() if r not in reference]
    if missing or len(spares) != len(links):
        sys.exit(f"hold registers not matched: {missing or spares}")
    simulator = Simulator(functions)
    compared, differing = 0, collections.Counter()
    for round_number in range(args.rounds):
        random.seed(round_number)
        state, inputs = {}, {}
        if round_number % 2:
            biased_state(state, links, round_number)
        expected = simulator.run(reference, state, inputs)
        fixed_state = dict(state)
        for spare, register in spares.items():
            fixed_state[spare] = state[register]
        got = simulator.run(fixed, fixed_state, dict(inputs))
        for spare, register in spares.items():
            got[register] = got.pop(spare)
        for register, value in expected.items():
            if register not in got:
                differing[f"{register} (missing)"] += 1
                continue
            compared += 1
            if value is None or got[register] is None or value != got[register]:
                differing[register] += 1
    print(f"{compared} register next states compared over {args.rounds} rounds of {WIDTH} states")
    for register, count in sorted(differing.items()):
        print(f"DIFFERS {register} in {count} rounds")
    print("LOGIC " + ("FAIL" if differing else "PASS"))
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    main()
