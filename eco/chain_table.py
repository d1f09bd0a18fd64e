#!/usr/bin/env python3
"""Connection table that chains the spares of every group of one area, for testing the metal-only step at
scale: NAND2 inputs on the two nearest free signal nets, NAND2 to INV to the flip-flop's D on new nets, and
the flip-flop's CLK on the nearest clk_h leaf of the area's link. No base cell changes its function."""

import argparse
import re

from def_layout import Design, Library, Net, path_pieces


def distance(pieces, x, y):
    return min((max(0, min(p[2], p[4]) - x, x - max(p[2], p[4])) + max(0, min(p[3], p[5]) - y, y - max(p[3], p[5]))
                for p in pieces), default=None)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--base', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--area', required=True, help='spare area, such as north_link0')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    library = Library()
    for path in args.lef:
        library.read(path)
    design = Design(args.base, library)
    link = re.search(r'link(\d)', args.area).group(1)

    nets = {}
    driver = {}
    sink_net = {}
    for _, _, text in design.net_blocks():
        net = Net(text)
        nets[net.name] = net
        for instance, pin in net.connections:
            sink_net[(instance, pin)] = net.name
            if instance != 'PIN' and \
                    library.macros[design.components[instance][0]]['pins'][pin]['direction'] == 'OUTPUT':
                driver[net.name] = instance

    # the clock gate at the root of a leaf net, through the tree's buffers
    def gate(name):
        for _ in range(20):
            instance = driver.get(name)
            if instance is None or design.components[instance][0].startswith('ICG'):
                return instance
            name = sink_net.get((instance, 'A'))
        return None

    wires = {}
    for name, net in nets.items():
        if name.startswith('spare_') or net.use not in ('SIGNAL', 'CLOCK'):
            continue
        pieces = [p for words in net.paths for p in path_pieces(words, design, net.rule)
                  if p[0] == 'seg' and p[1] in ('M2', 'M3', 'M4')]
        if pieces:
            wires[name] = pieces
    leaves = [name for name in wires if name.startswith('clknet_leaf')
              and (gate(name) or '').startswith(f'u_fec.gen_link\\[{link}\\].u_gate_h')]

    groups = sorted({name.rsplit('_', 1)[0] for name in design.components
                     if name.startswith(f'spare_{args.area}_')}, key=lambda g: int(g.rsplit('_', 1)[1]))
    used = set()
    rows = []
    for group in groups:
        x, y = design.components[f'{group}_nand2'][1:3]
        near = sorted((distance(pieces, x, y), name) for name, pieces in wires.items()
                      if name not in used and nets[name].use == 'SIGNAL')
        first, second = near[0][1], near[1][1]
        used.update({first, second})
        fx, fy = design.components[f'{group}_dffhqn'][1:3]
        leaf = min((distance(wires[name], fx, fy), name) for name in leaves)[1]
        rows += [(f'{group}_nand2', 'A', first, 'auto'), (f'{group}_nand2', 'B', second, 'auto'),
                 (f'{group}_nand2', 'Y', f'eco_{group}_nand', '-'), (f'{group}_inv', 'A', f'eco_{group}_nand', '-'),
                 (f'{group}_inv', 'Y', f'eco_{group}_inv', '-'), (f'{group}_dffhqn', 'D', f'eco_{group}_inv', '-'),
                 (f'{group}_dffhqn', 'CLK', leaf, 'auto')]
    with open(args.out, 'w') as handle:
        handle.write(f'# written by eco/chain_table.py --area {args.area} from release 2.1\'s final DEF\n')
        handle.write('link\tfunction\tinstance\tpin\tnet\ttap\n')
        for row in rows:
            handle.write('\t'.join((link, 'chain') + row) + '\n')
    print(f'{len(rows)} rows for {len(groups)} groups in {args.out}')


if __name__ == '__main__':
    main()
