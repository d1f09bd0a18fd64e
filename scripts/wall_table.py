#!/usr/bin/env python3
"""Re-timing table: endpoints of a timed database by clock pair and by unit and path class.

Reads the endpoint dumps of scripts/wall_endpoints.tcl (setup at the slow corner, hold at the fast one) and
prints, for each group, the endpoints, those failing, the worst slack, the total negative slack and the
endpoints within a margin of failing.
"""
import argparse
import collections
import csv
import re
import sys

UNIT = re.compile(r'^u_fec\.(?:gen_link\[(\d)\]\.)?(u_\w+)')
RESET_STARTS = ('u_fec.u_reset_block.', 'u_fec.u_clock_divider.block_rst_hold')
CLASSES = [
    ('solver iteration', ('u_bm_solver',)),
    ('codeword lock step and slip', ('u_codeword_lock',)),
    ('syndromes', ('u_syndrome_unit',)),
    ('Chien and Forney', ('u_chien_forney',)),
    ('gearboxes', ('u_rx_pma_gearbox', 'u_tx_pma_gearbox', 'u_rx_symbol_gearbox', 'u_tx_symbol_gearbox')),
    ('transcoders', ('u_transcoder', 'u_detranscoder')),
]


def unit_of(pin):
    if '/' not in pin:
        return 'port'
    match = UNIT.match(pin)
    if not match:
        return 'top'
    return match.group(2)


def path_class(start, end):
    if '/' not in start or '/' not in end:
        return 'port paths'
    if start.startswith(RESET_STARTS) or '.u_reset_link.' in start:
        return 'reset broadcast'
    unit = unit_of(end)
    for name, units in CLASSES:
        if unit in units:
            return name
    return f'other ({unit})'


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    if not rows:
        sys.exit(f'wall_table: {path} holds no endpoint')
    for row in rows:
        try:
            row['slack'] = float(row['slack_ps'])
        except (KeyError, ValueError):
            sys.exit(f'wall_table: unparsed row in {path}: {row}')
    return rows


def table(title, groups, margin):
    lines = [title, '', f'{"group":44s} {"ends":>6s} {"fail":>5s} {"worst_ps":>9s} {"tns_ps":>9s} {"<" + str(margin) + "ps":>7s}']
    for key in sorted(groups, key=lambda k: min(r['slack'] for r in groups[k])):
        rows = groups[key]
        failing = [r['slack'] for r in rows if r['slack'] < 0]
        near = sum(1 for r in rows if 0 <= r['slack'] < margin)
        lines.append(f'{key:44s} {len(rows):6d} {len(failing):5d} {min(r["slack"] for r in rows):9.1f} '
                     f'{sum(failing):9.1f} {near:7d}')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--setup', required=True, help='endpoint dump at the slow corner')
    parser.add_argument('--hold', required=True, help='endpoint dump at the fast corner')
    parser.add_argument('--margin', type=float, default=20.0)
    args = parser.parse_args()
    out = []
    for check, path in (('setup at SS', args.setup), ('hold at FF', args.hold)):
        rows = read(path)
        expected = 'setup' if check.startswith('setup') else 'hold'
        if any(r['check'] != expected for r in rows):
            sys.exit(f'wall_table: {path} holds rows of another check than {expected}')
        by_clock = collections.defaultdict(list)
        by_class = collections.defaultdict(list)
        for row in rows:
            by_clock[f'{row["launch"]} -> {row["capture"]}'].append(row)
            by_class[f'{path_class(row["startpoint"], row["endpoint"])} / {row["capture"]}'].append(row)
        out.append(table(f'{check}: by launch and capture clock', by_clock, args.margin))
        out.append(table(f'{check}: by path class and capture clock', by_class, args.margin))
    print('\n'.join(out))


if __name__ == '__main__':
    main()
