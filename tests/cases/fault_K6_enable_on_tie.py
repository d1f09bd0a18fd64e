#!/usr/bin/env python3
# deliberate test bug (design review K6): in a copy of the metal revision's final DEF, the hold input of link 0's
# uncorrectable-codeword enable is left on its spare group's tie cell, as an ECO table without that row would
# leave it, so link 0 counts uncorrectable codewords while the hold bit is 1
import re
import sys

path, table = sys.argv[1], sys.argv[2]
rows = [line.rstrip("\n").split("\t") for line in open(table) if line.strip() and not line.startswith("#")][1:]
spare = [(instance, pin) for link, function, instance, pin, net, tap in rows
         if link == "0" and function == "uncorr_count" and net == "eco_link0_hold_on"]
if not spare:
    sys.exit(f"{table} has no hold input for link 0's uncorrectable-codeword enable")
instance, pin = spare[0]
group = instance.rsplit("_", 1)[0]
tie_net = f"{group}_low"

with open(path) as handle:
    text = handle.read()


def entry(name):
    match = re.search(r"^    - " + re.escape(name) + r" .*?;\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no net {name} in {path}")
    return match


hold = entry("eco_link0_hold_on")
connection = f"( {instance} {pin} ) "
if connection not in hold.group(0):
    sys.exit(f"{instance}/{pin} is not on eco_link0_hold_on in {path}")
text = text[:hold.start()] + hold.group(0).replace(connection, "", 1) + text[hold.end():]
tie = entry(tie_net)
head = f"    - {tie_net} "
text = text[:tie.start()] + tie.group(0).replace(head, head + connection, 1) + text[tie.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"{instance}/{pin} left on {tie_net} in {path}")
