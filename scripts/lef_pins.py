#!/usr/bin/env python3
"""Compare the PIN blocks of two LEF abstracts, shape for shape.

Exits 1 if a pin is missing from either abstract or any line of its block differs, and 2 if a file has no pin.
"""
import argparse
import re
import sys


def pin_blocks(path):
    text = open(path).read()
    blocks = {}
    for match in re.finditer(r'^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$', text, re.M | re.S):
        lines = [' '.join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        blocks[match.group(1)] = lines
    if not blocks:
        print(f'lef_pins: {path} has no PIN block')
        sys.exit(2)
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('reference')
    parser.add_argument('candidate')
    args = parser.parse_args()
    reference = pin_blocks(args.reference)
    candidate = pin_blocks(args.candidate)
    missing = sorted(set(reference) - set(candidate))
    extra = sorted(set(candidate) - set(reference))
    differ = sorted(name for name in set(reference) & set(candidate) if reference[name] != candidate[name])
    for name in differ[:5]:
        print(f'lef_pins: {name} differs')
    verdict = 'equal' if not (missing or extra or differ) else 'DIFFER'
    print(f'lef_pins: {verdict}: {len(reference)} pins in {args.reference}, {len(candidate)} in {args.candidate}, '
          f'{len(missing)} missing, {len(extra)} added, {len(differ)} with other shapes')
    sys.exit(0 if verdict == 'equal' else 1)


if __name__ == '__main__':
    main()
