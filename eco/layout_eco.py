#!/usr/bin/env python3
"""Metal-only change of a routed layout from a connection table."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

from def_layout import (Design, LayoutError, Library, Net, connected_groups, live_pieces, path_pieces, path_text,
                        piece_key, piece_layer, piece_length, piece_rects, split_segments, touch)

COLUMNS = ['link', 'function', 'instance', 'pin', 'net', 'tap']
TAP_LAYERS = ('M1', 'M2', 'M3', 'M4')


def load(args):
    library = Library()
    for path in args.lef:
        library.read(path)
    return library, Design(args.base, library)


def read_table(path):
    with open(path) as handle:
        lines = [(number, line.rstrip('\n')) for number, line in enumerate(handle, 1)
                 if line.strip() and not line.startswith('#')]
    if not lines or lines[0][1].split('\t') != COLUMNS:
        raise LayoutError(f'{path}: the header must be the columns {" ".join(COLUMNS)}, tab separated')
    rows = []
    for number, line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != len(COLUMNS):
            raise LayoutError(f'{path} line {number}: {len(fields)} columns, not {len(COLUMNS)}')
        row = dict(zip(COLUMNS, (field.strip() for field in fields)))
        row['line'] = number
        rows.append(row)
    return rows


def escape(name):
    return re.sub(r'(?<!\\)([\[\]])', r'\\\1', name)


def pieces_of(net, design):
    found = []
    for number, words in enumerate(net.paths):
        for piece in path_pieces(words, design, net.rule):
            found.append((number, piece))
    return found


def terminal_rects(design, connection, pins):
    instance, pin = connection
    if instance == 'PIN':
        if pins.get(pin, (None, None, None))[2] is None:
            raise LayoutError(f'port {pin} is not placed north, which is not handled')
        return pins[pin][2]
    return [rect for rect in design.pin_rects(instance, pin) if design.library.metal(rect[0])]


def read_pins(design):
    """bterm shapes and directions: name -> (net, direction, rects)"""
    pins = {}
    text = ' '.join(design.section_lines('PINS'))
    for entry in text.split(';'):
        words = entry.split()
        if len(words) < 2 or words[0] != '-':
            continue
        name = words[1]
        net = words[words.index('NET') + 1] if 'NET' in words else None
        direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else 'INPUT'
        shapes = []
        origin = None
        for status in ('PLACED', 'FIXED', 'COVER'):
            if status in words:
                position = words.index(status)
                origin = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
        for match in re.finditer(r'LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry):
            shapes.append((match.group(1), *(int(match.group(k)) for k in range(2, 6))))
        rects = None
        if origin and origin[2] == 'N':
            rects = [(layer, origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)
                     for layer, x1, y1, x2, y2 in shapes]
        pins[name] = (net, direction, rects)
    return pins


def tracks(design):
    grids = defaultdict(dict)
    for line in design.lines[:design.sections['COMPONENTS'][0]]:
        words = line.split()
        if words[:1] == ['TRACKS']:
            axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
            grids[layer].setdefault(axis, (start, step, count))
    return grids


def snap(value, low, high, grid):
    start, step, _ = grid
    value = min(max(value, low), high)
    best = None
    for candidate in (start + step * ((value - start) // step), start + step * ((value - start) // step + 1)):
        if low <= candidate <= high and (best is None or abs(candidate - value) < abs(best - value)):
            best = candidate
    return best


def resolve_tap(net_name, pieces, targets, design, grids):
    """nearest point of the net's M2..M4 wires to the new pins, on the crossing layer's tracks"""
    tx = sum(x for x, _ in targets) // len(targets)
    ty = sum(y for _, y in targets) // len(targets)
    best = None
    order = design.library.layer_order
    for _, piece in pieces:
        if piece[0] != 'seg' or piece[1] not in ('M2', 'M3', 'M4'):
            continue
        _, layer, x1, y1, x2, y2, _ = piece
        if y1 == y2:
            grid = grids['M3' if layer == 'M4' else 'M1'].get('X')
            point = (snap(tx, min(x1, x2), max(x1, x2), grid), y1)
        else:
            grid = grids['M4'].get('Y')
            point = (x1, snap(ty, min(y1, y2), max(y1, y2), grid))
        if None in point:
            continue
        cost = (abs(point[0] - tx) + abs(point[1] - ty), -order.index(layer))
        if best is None or cost < best[0]:
            best = (cost, layer, point)
    if best is None:
        raise LayoutError(f'net {net_name} has no wire on M2 to M4 for a tap')
    return best[1], best[2][0], best[2][1]


def early_tap(name, pieces, moves, gained, lost, final, net, design, pins, grids):
    """tap of a net that is cut as well as branched, on its unpruned wiring near the pins it loses"""
    requests = {moves[c]['tap'] for c in gained}
    if len(requests) > 1:
        raise LayoutError(f'net {name}: its rows name different taps ({", ".join(sorted(requests))}); '
                          f'a net takes one tap')
    request = requests.pop()
    if request != 'auto':
        words = request.split()
        return words[0], int(words[1]), int(words[2])
    moved = [rect for c in lost for rect in terminal_rects(design, c, pins)]
    old = [rect for c in final if c in net.connections for rect in terminal_rects(design, c, pins)]
    free = [(number, piece) for number, piece in pieces
            if not any(touch(rect, pin) for rect in piece_rects(piece, design) for pin in moved)
            and len(landing_trim(piece, old, design)) == len(piece_rects(piece, design))]
    # the cut point: the wiring nearest the pins that leave, so the part of the net that fed them stays
    targets = [((x1 + x2) // 2, (y1 + y2) // 2) for layer, x1, y1, x2, y2 in moved]
    return resolve_tap(name, free, targets, design, grids)


def prepare(args):
    library, design = load(args)
    rows = read_table(args.table)
    if not rows:
        raise LayoutError(f'{args.table}: no rows')
    pins = read_pins(design)
    grids = tracks(design)

    nets = {}
    pin_net = {}
    for _, _, text in design.net_blocks():
        net = Net(text)
        nets[net.name] = net
        for connection in net.connections:
            pin_net[connection] = net.name
    plain_names = {name.replace('\\', ''): name for name in nets}

    # rows: check, then move the pins
    moves = {}
    for row in rows:
        where = f'{args.table} line {row["line"]}'
        instance = escape(row['instance'])
        if instance not in design.components:
            raise LayoutError(f'{where}: unknown instance {row["instance"]}')
        master = design.components[instance][0]
        macro = library.macros[master]
        if row['pin'] not in macro['pins'] or macro['pins'][row['pin']]['use'] in ('POWER', 'GROUND'):
            raise LayoutError(f'{where}: {master} ({row["instance"]}) has no signal pin {row["pin"]}')
        connection = (instance, row['pin'])
        if connection in moves:
            raise LayoutError(f'{where}: pin {row["instance"]}/{row["pin"]} is moved twice')
        target = plain_names.get(row['net'].replace('\\', ''))
        if target is None:
            if not row['net'].startswith('eco_'):
                raise LayoutError(f'{where}: net {row["net"]} is not in the layout and is not a new eco_ net')
            target = row['net']
        if pin_net.get(connection) == target:
            raise LayoutError(f'{where}: {row["instance"]}/{row["pin"]} is already on {target}')
        if target in nets and row['tap'] == '-':
            raise LayoutError(f'{where}: a pin joining the existing net {target} needs a tap (auto or LAYER X Y)')
        if target not in nets and row['tap'] != '-':
            raise LayoutError(f'{where}: the new net {target} is routed whole and takes no tap')
        row['net'] = target
        moves[connection] = row

    losing = defaultdict(list)
    gaining = defaultdict(list)
    for connection, row in moves.items():
        if connection in pin_net:
            losing[pin_net[connection]].append(connection)
        gaining[row['net']].append(connection)

    final = {}
    for name in set(losing) | set(gaining):
        base = nets[name].connections if name in nets else []
        final[name] = [c for c in base if c not in losing.get(name, [])] + gaining.get(name, [])

    # one driver at most on every changed net, and one on every new net
    for name, connections in final.items():
        drivers = []
        for instance, pin in connections:
            if instance == 'PIN':
                if pins.get(pin, (None, 'INPUT'))[1] == 'INPUT':
                    drivers.append(f'port {pin}')
            elif library.macros[design.components[instance][0]]['pins'][pin]['direction'] in ('OUTPUT', 'INOUT'):
                drivers.append(f'{instance}/{pin}')
        if len(drivers) > 1:
            raise LayoutError(f'net {name} would have {len(drivers)} drivers: {", ".join(drivers)}')
        if name not in nets and not drivers:
            raise LayoutError(f'new net {name} has no driver')

    # pruning of the nets that lose pins
    order = library.layer_order
    pruned = {}
    kept_pieces = {}
    areas = {}
    for name in sorted(losing):
        net = nets[name]
        pieces = split_segments(pieces_of(net, design), design)
        terminals = {connection: terminal_rects(design, connection, pins) for connection in final[name]}
        # a net that is cut and gains pins keeps its wiring out to the tap, which is chosen before the pruning,
        # off the moved pins and off the landings of the pins that stay
        if name in gaining:
            tap = early_tap(name, pieces, moves, gaining[name], losing[name], final[name], nets[name], design,
                            pins, grids)
            terminals[('tap', name)] = [(tap[0], tap[1], tap[2], tap[1], tap[2])]
            for connection in gaining[name]:
                moves[connection]['tap'] = f'{tap[0]} {tap[1]} {tap[2]}'
        live = live_pieces(pieces, design, terminals)
        removed = [pieces[number] for number in range(len(pieces)) if number not in live]
        kept = [pieces[number] for number in range(len(pieces)) if number in live]
        kept, removed = keep_stubs(kept, removed, design)
        for _, piece in removed:
            layer = piece_layer(piece, design)
            if order.index(layer) >= order.index('V4'):
                raise LayoutError(f'net {name}: pruning would remove a piece on {layer} ({describe(piece)}), '
                                  f'above M4')
        for connection in losing[name]:
            for pin_rect in terminal_rects(design, connection, pins):
                for _, piece in kept:
                    for rect in piece_rects(piece, design):
                        if touch(rect, pin_rect):
                            raise LayoutError(f'net {name}: {describe(piece)} still touches the moved pin '
                                              f'{connection[0]}/{connection[1]}')
        before = connected_groups(pieces, design, terminals)
        after = connected_groups(kept, design, terminals)
        if before != after:
            raise LayoutError(f'net {name}: pruning would split its pins into {len(after)} groups')
        summary = defaultdict(lambda: [0, 0])
        for _, piece in removed:
            entry = summary[piece_layer(piece, design)]
            entry[0] += 1
            entry[1] += piece_length(piece)
        pruned[name] = dict(summary)
        kept_pieces[name] = kept
        if removed:
            areas[name] = bounds([rect for _, piece in removed for rect in piece_rects(piece, design)])

    # taps of the existing nets that gain pins
    taps = {}
    landings = {}
    for name in sorted(gaining):
        if name not in nets:
            continue
        requests = {moves[c]['tap'] for c in gaining[name]}
        if len(requests) > 1:
            raise LayoutError(f'net {name}: its rows name different taps ({", ".join(sorted(requests))}); '
                              f'a net takes one tap')
        request = requests.pop()
        pieces = kept_pieces.get(name, pieces_of(nets[name], design))
        old = [rect for c in final[name] if c in nets[name].connections for rect in terminal_rects(design, c, pins)]
        if request == 'auto':
            targets = []
            for connection in gaining[name]:
                for layer, x1, y1, x2, y2 in terminal_rects(design, connection, pins):
                    targets.append(((x1 + x2) // 2, (y1 + y2) // 2))
            free = [(number, piece) for number, piece in pieces
                    if len(landing_trim(piece, old, design)) == len(piece_rects(piece, design))]
            tap = resolve_tap(name, free, targets, design, grids)
        else:
            words = request.split()
            if len(words) != 3 or words[0] not in TAP_LAYERS or not all(re.fullmatch(r'-?\d+', w) for w in words[1:]):
                raise LayoutError(f'net {name}: tap "{request}" is not auto or LAYER X Y on M1 to M4')
            tap = (words[0], int(words[1]), int(words[2]))
        point = (tap[0], tap[1], tap[2], tap[1], tap[2])
        if not any(touch(rect, point) for _, piece in pieces for rect in piece_rects(piece, design)):
            raise LayoutError(f'net {name}: tap {tap[0]} {tap[1]} {tap[2]} is not on its wiring')
        if not any(touch(rect, point) for _, piece in pieces for rect in landing_trim(piece, old, design)):
            raise LayoutError(f'net {name}: tap {tap[0]} {tap[1]} {tap[2]} is on the landing of one of its pins')
        landings[name] = [rect for _, piece in pieces for rect in piece_rects(piece, design)
                          if len(landing_trim(piece, old, design)) < len(piece_rects(piece, design))]
        taps[name] = tap
        for connection in gaining[name]:
            moves[connection]['tap'] = f'{tap[0]} {tap[1]} {tap[2]}'

    # resolved table
    with open(args.resolved, 'w') as handle:
        handle.write('\t'.join(COLUMNS) + '\n')
        for row in rows:
            handle.write('\t'.join(row[column] for column in COLUMNS) + '\n')

    # scratch layout for the router
    routed = sorted(gaining)
    tap_pins = {}
    existing = set(pins)
    for number, name in enumerate(sorted(taps)):
        pin = f'eco_tap_{number}'
        while pin in existing:
            pin += '_'
        tap_pins[name] = pin
    write_scratch(args.scratch, design, nets, final, kept_pieces, taps, tap_pins, routed, library, pins)

    with open(args.branches, 'w') as handle:
        handle.write(''.join(f'{name}\n' for name in routed if name in nets))

    # plan for the splice and the report
    changed = {}
    for name in sorted(final):
        entry = {'connections': final[name], 'routed': name in gaining, 'new': name not in nets}
        if name in nets:
            if name in kept_pieces:
                entry['paths'] = kept_paths(nets[name], kept_pieces[name], design)
            else:
                entry['paths'] = [' '.join(words) for words in nets[name].paths]
            entry['attributes'] = nets[name].attributes
        else:
            entry['paths'] = []
            entry['attributes'] = ['+', 'USE', 'SIGNAL']
        if name in taps:
            entry['tap'] = list(taps[name])
            entry['tap_pin'] = tap_pins[name]
        changed[name] = entry
    plan = {'table': args.table, 'rows': [{c: row[c] for c in COLUMNS} for row in rows], 'changed': changed,
            'pruned': pruned, 'pruned_areas': areas,
            'landings': {name: [list(rect) for rect in rects] for name, rects in landings.items()}}
    with open(args.plan, 'w') as handle:
        json.dump(plan, handle, indent=1)
    print(f'rows {len(rows)}, nets changed {len(final)}, routed {len(routed)} '
          f'({sum(1 for n in final if n not in nets)} new), pruned {sum(1 for p in pruned.values() if p)}')
    for name, tap in sorted(taps.items()):
        print(f'tap {name}: {tap[0]} {tap[1]} {tap[2]}')


def keep_stubs(kept, removed, design):
    """where a cut leaves a live point with vias and no wire on its layer, a stub of the cut wire stays,
    long enough for the layer's minimum area"""
    library = design.library
    landings = set()
    wired = set()
    for _, piece in kept:
        if piece[0] == 'seg':
            wired.update({(piece[1], piece[2], piece[3]), (piece[1], piece[4], piece[5])})
        elif piece[0] == 'via':
            bottom, _, top = design.via_layers(piece[1])
            landings.update({(bottom, piece[2], piece[3]), (top, piece[2], piece[3])})
    stubs = []
    rest = []
    for number, piece in removed:
        stub = None
        if piece[0] == 'seg' and library.layers[piece[1]]['area']:
            _, layer, x1, y1, x2, y2, width = piece
            length = max(0, -(-library.layers[layer]['area'] // width) - width)
            for (ax, ay), (bx, by) in (((x1, y1), (x2, y2)), ((x2, y2), (x1, y1))):
                if (layer, ax, ay) in landings and (layer, ax, ay) not in wired:
                    reach = min(length, abs(bx - ax) + abs(by - ay))
                    dx = (bx > ax) - (bx < ax)
                    dy = (by > ay) - (by < ay)
                    stub = ('seg', layer, ax, ay, ax + dx * reach, ay + dy * reach, width)
                    wired.add((layer, ax, ay))
                    break
        if stub:
            stubs.append((number, stub))
            far = piece[4:6] if piece[2:4] == stub[2:4] else piece[2:4]
            if far != stub[4:6]:
                rest.append((number, ('seg', piece[1], stub[4], stub[5], far[0], far[1], piece[6])))
        else:
            rest.append((number, piece))
    return kept + stubs, rest


def kept_paths(net, kept, design):
    """paths left after pruning: whole where every part lives, rewritten where a wire was cut"""
    whole = defaultdict(list)
    for number, piece in split_segments(pieces_of(net, design), design):
        whole[number].append(piece)
    live = defaultdict(list)
    for number, piece in kept:
        live[number].append(piece)
    texts = []
    for number, words in enumerate(net.paths):
        if number not in live:
            continue
        if sorted(live[number]) == sorted(whole[number]):
            texts.append(' '.join(words))
        elif all(piece[0] == 'seg' for piece in whole[number]):
            texts.extend(path_text(words, live[number], design))
        else:
            raise LayoutError(f'net {net.name}: path "{" ".join(words)}" is cut in a way that is not handled')
    return texts


def merge_areas(areas):
    merged = []
    for area in sorted(areas):
        for other in merged:
            if area[0] <= other[2] and other[0] <= area[2] and area[1] <= other[3] and other[1] <= area[3]:
                other[:] = [min(area[0], other[0]), min(area[1], other[1]), max(area[2], other[2]),
                            max(area[3], other[3])]
                break
        else:
            merged.append(list(area))
    return merged


def bounds(rects, margin=1000):
    return [min(r[1] for r in rects) - margin, min(r[2] for r in rects) - margin,
            max(r[3] for r in rects) + margin, max(r[4] for r in rects) + margin]


def describe(piece):
    if piece[0] == 'seg':
        return f'{piece[1]} wire ({piece[2]} {piece[3]}) to ({piece[4]} {piece[5]})'
    if piece[0] == 'via':
        return f'via {piece[1]} at ({piece[2]} {piece[3]})'
    return f'{piece[1]} patch ({piece[2]} {piece[3]}) ({piece[4]} {piece[5]})'


def landing_trim(piece, pins, design):
    """rects of a piece that stay in the scratch layout when it lands on one of the net's old pins, which are
    off the net there: what lies on the pin's layer, and the cut above it, would read as a short"""
    rects = piece_rects(piece, design)
    touched = [rect[0] for rect in rects if any(touch(rect, pin) for pin in pins)]
    if not touched:
        return rects
    order = design.library.layer_order
    top = max(order.index(layer) for layer in touched)
    return [rect for rect in rects if order.index(rect[0]) > top + 1]


def special_text(name, connections, attributes, pieces, design):
    head = [f'    - {name}'] + [f'( {a} {b} )' for a, b in connections]
    use = []
    if 'USE' in attributes:
        use = ['+', 'USE', attributes[attributes.index('USE') + 1]]
    lines = [' '.join(head + use)]
    vias = [piece for piece in pieces if piece[0] == 'via']
    for number, (_, via, x, y) in enumerate(vias):
        bottom = design.via_layers(via)[0]
        lines.append(f'      {"+ ROUTED" if number == 0 else "NEW"} {bottom} 0 ( {x} {y} ) {via}')
    for piece in pieces:
        if piece[0] != 'via':
            for layer, x1, y1, x2, y2 in piece_rects(piece, design):
                lines.append(f'      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )')
    return '\n'.join(lines) + ' ;'


def write_scratch(path, design, nets, final, kept_pieces, taps, tap_pins, routed, library, pins):
    lines = design.lines
    pins_start, pins_end = design.sections['PINS']
    special_start, special_end = design.sections['SPECIALNETS']
    nets_start, nets_end = design.sections['NETS']
    out = []
    out.extend(lines[:pins_start])
    count = int(lines[pins_start].split()[1]) + len(taps)
    out.append(f'PINS {count} ;')
    out.extend(lines[pins_start + 1:pins_end])
    for name, (layer, x, y) in sorted(taps.items()):
        half = library.layers[layer]['width'] // 2
        out.append(f'    - {tap_pins[name]} + NET {name} + DIRECTION INPUT + USE {nets[name].use}')
        out.append(f'      + PORT')
        out.append(f'        + LAYER {layer} ( {-half} {-half} ) ( {half} {half} )')
        out.append(f'        + FIXED ( {x} {y} ) N ;')
    out.append('END PINS')
    out.extend(lines[pins_end + 1:special_start])
    held = [name for name in nets if name not in routed]
    out.append(f'SPECIALNETS {int(lines[special_start].split()[1]) + len(nets)} ;')
    out.extend(lines[special_start + 1:special_end])
    for name in held:
        net = nets[name]
        pieces = [piece for _, piece in (kept_pieces[name] if name in kept_pieces else pieces_of(net, design))]
        out.append(special_text(name, final.get(name, net.connections), net.attributes, pieces, design))
    for name in routed:
        if name in nets:
            net = nets[name]
            pieces = [piece for _, piece in (kept_pieces[name] if name in kept_pieces else pieces_of(net, design))]
            # the old pins stay off the net here, or the router would wire them again
            old = [rect for c in final[name] if c in net.connections for rect in terminal_rects(design, c, pins)]
            shapes = []
            for piece in pieces:
                rects = landing_trim(piece, old, design)
                if len(rects) == len(piece_rects(piece, design)):
                    shapes.append(piece)
                else:
                    shapes.extend(('rect',) + rect for rect in rects if design.library.metal(rect[0]))
            out.append(special_text(name, [], net.attributes, shapes, design))
    out.append('END SPECIALNETS')
    out.extend(lines[special_end + 1:nets_start])
    out.append(f'NETS {len(routed)} ;')
    for name in routed:
        connections = [c for c in final[name] if name not in nets or c not in nets[name].connections]
        if name in taps:
            connections = [('PIN', tap_pins[name])] + connections
        attributes = nets[name].attributes if name in nets else ['+', 'USE', 'SIGNAL']
        keep = []
        for position, word in enumerate(attributes):
            if word in ('USE', 'NONDEFAULTRULE'):
                keep += ['+', word, attributes[position + 1]]
        out.append(' '.join([f'    - {name}'] + [f'( {a} {b} )' for a, b in connections] + keep) + ' ;')
    out.append('END NETS')
    out.extend(lines[nets_end + 1:])
    with open(path, 'w') as handle:
        handle.write('\n'.join(out))


def splice(args):
    library, design = load(args)
    with open(args.plan) as handle:
        plan = json.load(handle)
    routed = Design(args.routed, library)
    branches = {}
    for _, _, text in routed.net_blocks():
        net = Net(text)
        branches[net.name] = net
    changed = plan['changed']
    for name, entry in changed.items():
        if entry['routed'] and name not in branches:
            raise LayoutError(f'{args.routed}: routed net {name} is missing')
        if entry['routed'] and not branches[name].paths:
            raise LayoutError(f'{args.routed}: net {name} has no wiring')

    # vias the router used that the base does not define
    used = {word for net in branches.values() for words in net.paths for word in words if word in routed.vias}
    missing = sorted(name for name in used if name not in design.vias)
    via_lines = []
    if missing:
        text = ' '.join(routed.section_lines('VIAS'))
        for entry in text.split(';'):
            words = entry.split()
            if len(words) > 1 and words[1] in missing:
                via_lines.append('   ' + entry.strip() + ' ;')

    new_wire = {}
    texts = {}
    areas = list(plan['pruned_areas'].values())
    areas += merge_areas([bounds([tuple(rect)]) for rects in plan['landings'].values() for rect in rects])
    for name, entry in changed.items():
        paths = list(entry['paths'])
        if entry['routed']:
            roots = [step for path in entry['paths'] for step in path_steps(path.split(), design) or []]
            if 'tap' in entry:
                layer, x, y = entry['tap']
                roots.append(('seg', layer, (x, y), (x, y)))
            paths += tree_order(name, [list(words) for words in branches[name].paths], roots, routed)
            summary = defaultdict(lambda: [0, 0])
            for words in branches[name].paths:
                for piece in path_pieces(words, routed, branches[name].rule):
                    layer = piece_layer(piece, routed)
                    summary[layer][0] += 1
                    summary[layer][1] += piece_length(piece)
                    if library.layer_order.index(layer) > library.layer_order.index('M4'):
                        raise LayoutError(f'net {name}: the router put wire on {layer}')
            new_wire[name] = dict(summary)
            areas.append(bounds([rect for words in branches[name].paths
                                 for piece in path_pieces(words, routed, branches[name].rule)
                                 for rect in piece_rects(piece, routed)]))
        head = ' '.join([f'    - {name}'] + [f'( {a} {b} )' for a, b in entry['connections']] + entry['attributes'])
        body = ''.join(('\n      + ROUTED ' if number == 0 else '\n      NEW ') + path for number, path in enumerate(paths))
        texts[name] = head + body + ' ;'

    out = []
    lines = design.lines
    start, end = design.sections['NETS']
    blocks = {}
    for first, last, text in design.net_blocks():
        blocks[first] = (last, text.split()[1])
    news = [name for name, entry in changed.items() if entry['new']]
    number = 0
    while number < len(lines):
        line = lines[number]
        if number == start:
            out.append(f'NETS {int(line.split()[1]) + len(news)} ;')
        elif number == end:
            out.extend(texts[name] for name in sorted(news))
            out.append(line)
        elif number in blocks and blocks[number][1] in texts:
            out.append(texts[blocks[number][1]])
            number = blocks[number][0]
        elif via_lines and 'VIAS' in design.sections and number == design.sections['VIAS'][0]:
            out.append(f'VIAS {int(line.split()[1]) + len(via_lines)} ;')
        elif via_lines and number == design.sections['VIAS'][1]:
            out.extend(via_lines)
            out.append(line)
        else:
            out.append(line)
        number += 1
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out))
    with open(args.summary, 'w') as handle:
        json.dump({'new_wire': new_wire, 'new_vias': missing, 'areas': areas}, handle, indent=1)
    with open(args.boxes, 'w') as handle:
        handle.write(''.join(' '.join(str(v) for v in area) + '\n' for area in areas))
    print(f'spliced {len(texts)} nets ({len(news)} new) into {args.out}')


def path_steps(words, design):
    """one NEW path as single steps: ('seg', layer, a, b), ('via', name, x, y, bottom, top); None for a patch or a
    path with more than points and vias"""
    layer = words[0]
    steps = []
    index = 1
    point = None
    while index < len(words):
        word = words[index]
        if word == '(' and index + 3 < len(words) and words[index + 3] == ')':
            x = point[0] if words[index + 1] == '*' else int(words[index + 1])
            y = point[1] if words[index + 2] == '*' else int(words[index + 2])
            if point is not None and (x, y) != point:
                steps.append(('seg', layer, point, (x, y)))
            point = (x, y)
            index += 4
        elif word in design.vias and point is not None:
            bottom, _, top = design.via_layers(word)
            steps.append(('via', word, point[0], point[1], bottom, top))
            layer = top if layer == bottom else bottom
            index += 1
        else:
            return None
    return steps


def inside(point, layer, segments):
    x, y = point
    for seg_layer, (x1, y1), (x2, y2) in segments:
        if seg_layer == layer and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) \
                and (x1 == x2 == x or y1 == y2 == y):
            return True
    return False


def tree_order(name, paths, roots, design):
    """the router writes a branch's paths in its own order, and a path that starts where no earlier path of the
    net has a point reads as a separate piece in the database and in its extraction; write the branch as single
    steps outward from the net's existing wiring (or from the first step of a new net), each starting on what is
    already written"""
    nodes, segments = set(), []
    for step in roots:
        add_step(step, nodes, segments)
    steps, patches = [], []
    for words in paths:
        parsed = path_steps(words, design)
        if parsed is None:
            patches.append(' '.join(words))
        else:
            steps += parsed
    ordered = []
    if not nodes and steps:
        first = steps.pop(0)
        ordered.append(step_text(first, first_end(first)))
        add_step(first, nodes, segments)
    while steps:
        progress = False
        for step in list(steps):
            texts = start_texts(step, nodes, segments)
            if texts is None:
                continue
            ordered += texts
            add_step(step, nodes, segments)
            steps.remove(step)
            progress = True
        if not progress:
            raise LayoutError(f'net {name}: a routed step joins no other ({step_text(steps[0], first_end(steps[0]))})')
    return ordered + patches


def first_end(step):
    return step[2] if step[0] == 'seg' else (step[4], (step[2], step[3]))


def add_step(step, nodes, segments):
    if step[0] == 'seg':
        nodes.update({(step[1],) + step[2], (step[1],) + step[3]})
        segments.append((step[1], step[2], step[3]))
    else:
        nodes.update({(step[4], step[2], step[3]), (step[5], step[2], step[3])})


def step_text(step, start):
    if step[0] == 'seg':
        layer, a, b = step[1], step[2], step[3]
        other = b if start == a else a
        return f'{layer} ( {start[0]} {start[1]} ) ( {other[0]} {other[1]} )'
    layer, point = start
    return f'{layer} ( {point[0]} {point[1]} ) {step[1]}'


def start_texts(step, nodes, segments):
    if step[0] == 'via':
        _, name, x, y, bottom, top = step
        for layer in (bottom, top):
            if (layer, x, y) in nodes or inside((x, y), layer, segments):
                return [step_text(step, (layer, (x, y)))]
        return None
    _, layer, a, b = step
    for end in (a, b):
        if (layer,) + end in nodes:
            return [step_text(step, end)]
    for node in nodes:
        if node[0] == layer and inside(node[1:], layer, [(layer, a, b)]):
            return [step_text(('seg', layer, node[1:], a), node[1:]), step_text(('seg', layer, node[1:], b), node[1:])]
    for end in (a, b):
        if inside(end, layer, segments):
            return [step_text(step, end)]
    return None


def special_shapes(text, design):
    """shapes of a special net, each path or rect with the layers it is on"""
    words = text.split()
    shapes = Counter()
    chunk = []
    for word in words + ['NEW']:
        if word == 'NEW' or (word in ('ROUTED', 'FIXED', 'COVER', 'SHIELD') and chunk[-1:] == ['+']):
            if chunk and chunk[0] in design.library.layers:
                layers = {chunk[0]}
                layers.update(design.via_layers(w)[1] for w in chunk if w in design.vias or w in design.via_rules)
                for layer in layers:
                    shapes[(layer, ' '.join(chunk))] += 1
            chunk = []
            continue
        chunk.append(word)
    return shapes


def net_shapes(text, design):
    net = Net(text)
    shapes = Counter()
    for words in net.paths:
        for piece in path_pieces(words, design, net.rule):
            shapes[(piece_layer(piece, design), piece_key(piece))] += 1
    return net, shapes


def entries(design, section):
    found = {}
    for _, _, text in design.net_blocks(section):
        found[text.split()[1]] = text
    return found


def compare(args):
    library = Library()
    for path in args.lef:
        library.read(path)
    base = Design(args.base, library)
    final = Design(args.final, library)
    with open(args.plan) as handle:
        changed = set(json.load(handle)['changed'])
    order = library.layer_order
    layers = [name for name in order if library.layers[name]['type'] in ('ROUTING', 'CUT')]
    counts = {layer: [0, 0, 0, 0, set()] for layer in layers}
    faults = []

    # cells, placement and fill
    base_cells = {line.split()[1]: ' '.join(line.split()) for line in base.section_lines('COMPONENTS')
                  if line.startswith('    - ')}
    final_cells = {line.split()[1]: ' '.join(line.split()) for line in final.section_lines('COMPONENTS')
                   if line.startswith('    - ')}
    fill = re.compile(r'(FILLER|DECAP|TAPCELL)')
    cell_diff = sorted(name for name in set(base_cells) | set(final_cells) if base_cells.get(name) != final_cells.get(name))
    fill_count = sum(1 for text in base_cells.values() if fill.search(text.split()[2]))
    fill_diff = [name for name in cell_diff if fill.search((base_cells.get(name) or final_cells[name]).split()[2])]
    if cell_diff:
        faults.append(f'{len(cell_diff)} cells differ, first {cell_diff[0]}')
    pins_same = [' '.join(line.split()) for line in base.section_lines('PINS')] == \
        [' '.join(line.split()) for line in final.section_lines('PINS')]
    if not pins_same:
        faults.append('the pins differ')

    # wiring of every net, layer by layer
    connection_diff = []
    for section in ('SPECIALNETS', 'NETS'):
        old = entries(base, section)
        new = entries(final, section)
        for name in sorted(set(old) | set(new)):
            a, b = old.get(name, ''), new.get(name, '')
            if a.split() == b.split():
                for layer, count in (special_shapes(a, base) if section == 'SPECIALNETS' else net_shapes(a, base)[1]).items():
                    if isinstance(layer, tuple):
                        layer = layer[0]
                    counts[layer][0] += count
                    counts[layer][1] += count
                continue
            if section == 'SPECIALNETS':
                shapes_a, shapes_b = special_shapes(a, base), special_shapes(b, final)
            else:
                net_a, shapes_a = net_shapes(a, base) if a else (None, Counter())
                net_b, shapes_b = net_shapes(b, final) if b else (None, Counter())
                if (sorted(net_a.connections) if net_a else None) != (sorted(net_b.connections) if net_b else None):
                    connection_diff.append(name)
                    if name not in changed:
                        faults.append(f'net {name} changed its connections')
            for shapes, column in ((shapes_a, 0), (shapes_b, 1)):
                for (layer, _), count in shapes.items():
                    counts[layer][column] += count
            for (layer, key), count in (shapes_a - shapes_b).items():
                counts[layer][2] += count
                counts[layer][4].add(name)
            for (layer, key), count in (shapes_b - shapes_a).items():
                counts[layer][3] += count
                counts[layer][4].add(name)
    # every changed net is whole: its pins joined by its metal, the old wiring to the new
    pins = read_pins(final)
    nets = entries(final, 'NETS')
    for name in sorted(changed):
        net = Net(nets[name])
        terminals = {connection: terminal_rects(final, connection, pins) for connection in net.connections}
        groups = connected_groups(pieces_of(net, final), final, terminals)
        if len(groups) > 1:
            faults.append(f'net {name} is open: its pins fall into {len(groups)} groups, '
                          f'{" | ".join(" ".join("/".join(pin) for pin in group) for group in groups)}')

    for layer in layers:
        nets = counts[layer][4]
        if nets and order.index(layer) >= order.index('V4'):
            faults.append(f'{layer}: {counts[layer][2]} gone and {counts[layer][3]} new shapes ({", ".join(sorted(nets)[:3])})')
        others = sorted(nets - changed)
        if others:
            faults.append(f'{layer}: nets outside the table differ ({", ".join(others[:3])})')
    result = {
        'layers': [[layer, *counts[layer][:4], sorted(counts[layer][4])] for layer in layers],
        'cells': len(base_cells), 'cells_differ': len(cell_diff), 'fill': fill_count, 'fill_differ': len(fill_diff),
        'pins_same': pins_same, 'connections_differ': connection_diff,
        'wiring_differ': sorted(set().union(*[counts[layer][4] for layer in layers])),
        'faults': faults}
    with open(args.out, 'w') as handle:
        json.dump(result, handle, indent=1)
    for fault in faults:
        print(f'compare: {fault}', file=sys.stderr)
    print(f'compared {args.final} with {args.base}: {len(result["wiring_differ"])} nets differ in wiring, '
          f'{len(connection_diff)} in connections, {len(faults)} faults')
    if faults:
        raise LayoutError(f'the final layout differs from the base outside the change ({len(faults)} faults)')


def read_violations(path):
    """violations of a rule check report as (type, sources, layer, box); a report that is missing fails"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayoutError(f'no rule check report: {error}')
    found = []
    pattern = (r'violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)'
               r' on Layer (\S+)')
    for match in re.finditer(pattern, text):
        box = [round(float(match.group(k)) * 1000) for k in range(3, 7)]
        found.append((match.group(1), match.group(2).split(), match.group(7), box))
    if len(found) != text.count('violation type'):
        raise LayoutError(f'{path}: {text.count("violation type")} violations, {len(found)} read')
    return found


def violations(path):
    return len(read_violations(path))


def on_landing(violation, landings):
    """a violation of the scratch layout between a net and its own old pins, which are off the net there"""
    _, sources, layer, box = violation
    nets = {source[4:] for source in sources if source.startswith('net:')}
    if len(nets) != 1 or not all(source.startswith(('net:', 'iterm:')) for source in sources):
        return False
    rects = landings.get(nets.pop(), [])
    return any(touch((layer, box[0] - 100, box[1] - 100, box[2] + 100, box[3] + 100), tuple(rect)) for rect in rects)


def table(head, rows):
    widths = [max(len(str(row[k])) for row in [head] + rows) for k in range(len(head))]

    def line(row):
        return '  '.join(str(v).rjust(w) if isinstance(v, (int, float)) or re.fullmatch(r'[\d.]+', str(v))
                         else str(v).ljust(w) for v, w in zip(row, widths)).rstrip()

    return [line(head)] + [line(row) for row in rows]


def report(args):
    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.summary) as handle:
        summary = json.load(handle)
    with open(args.comparison) as handle:
        comparison = json.load(handle)
    areas = len(summary['areas'])
    found = read_violations(args.route_drc)
    landed = sum(1 for violation in found if on_landing(violation, plan['landings']))
    router = len(found) - landed
    patched = [violations(f'{args.check}_{number}.rpt') for number in range(areas)]
    base = [violations(f'{args.base_check}_{number}.rpt') for number in range(areas)]
    changed = plan['changed']
    out = [f'Metal-only change of {args.base}', '']
    out += [f'Table {plan["table"]}, {len(plan["rows"])} rows applied:', '']
    out += table(['link', 'function', 'instance', 'pin', 'net', 'tap'],
                 [[r[c] for c in COLUMNS] for r in plan['rows']]) + ['']
    created = sorted(name for name, entry in changed.items() if entry['new'])
    branched = sorted(name for name, entry in changed.items() if entry['routed'] and not entry['new'])
    trimmed = sorted(name for name, entry in changed.items() if not entry['routed'])
    differ = sorted(set(comparison['wiring_differ']) | set(comparison['connections_differ']))
    out += [f'Nets created: {len(created)} ({", ".join(created)})',
            f'Nets given a branch from a tap: {len(branched)} ({", ".join(branched)})',
            f'Nets that only lose pins: {len(trimmed)} ({", ".join(trimmed)})',
            f'Nets changed (nets_rerouted, wiring or connections differ from the base): {len(differ)}', '']
    out += ['Taps:', ''] + table(['net', 'layer', 'x', 'y'], [[name, *changed[name]['tap']] for name in branched]) + ['']
    rows = []
    for name, layers in sorted(plan['pruned'].items()):
        for layer, (count, length) in sorted(layers.items()):
            rows.append([name, layer, count, f'{length / 1000:.3f}'])
    out += ['Pruned pieces (length of wires in um):', '']
    out += (table(['net', 'layer', 'pieces', 'length'], rows) if rows else ['none']) + ['']
    rows = []
    for name, layers in sorted(summary['new_wire'].items()):
        for layer, (count, length) in sorted(layers.items()):
            rows.append([name, layer, count, f'{length / 1000:.3f}'])
    out += ['New wiring (length of wires in um):', ''] + table(['net', 'layer', 'pieces', 'length'], rows) + ['']
    out += [f'Router violations at the end of detailed routing: {router}, and {landed} between branch nets and '
            f'their own old pins, which the scratch layout leaves off the net (checked below on the patched layout)',
            f'Rule check in {areas} areas around the change: {sum(patched)} on the patched layout, {sum(base)} on the base', '']
    out += ['Layer comparison of the final DEF against the base (shapes):', '']
    out += table(['layer', 'base', 'final', 'gone', 'new', 'nets'],
                 [[l[0], l[1], l[2], l[3], l[4], len(l[5])] for l in comparison['layers'] if l[1] or l[2]]) + ['']
    out += [f'Cells: {comparison["cells"]}, {comparison["cells_differ"]} differ in master or placement; '
            f'fill and tap cells: {comparison["fill"]}, {comparison["fill_differ"]} differ; '
            f'pins {"identical" if comparison["pins_same"] else "differ"}']
    out += [f'Faults: {len(comparison["faults"])}'] + [f'  {fault}' for fault in comparison['faults']]
    if args.seconds:
        out += ['', f'Run time: {int(args.seconds)} s']
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print('\n'.join(out))
    if router or sum(patched) > sum(base):
        raise LayoutError(f'rule violations: {router} left by the router, {sum(patched)} found around the change')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)
    step = commands.add_parser('prepare')
    step.add_argument('--base', required=True)
    step.add_argument('--lef', nargs='+', required=True)
    step.add_argument('--table', required=True)
    step.add_argument('--resolved', required=True)
    step.add_argument('--scratch', required=True)
    step.add_argument('--plan', required=True)
    step.add_argument('--branches', required=True)
    step = commands.add_parser('splice')
    step.add_argument('--base', required=True)
    step.add_argument('--lef', nargs='+', required=True)
    step.add_argument('--plan', required=True)
    step.add_argument('--routed', required=True)
    step.add_argument('--out', required=True)
    step.add_argument('--summary', required=True)
    step.add_argument('--boxes', required=True)
    step = commands.add_parser('compare')
    step.add_argument('--base', required=True)
    step.add_argument('--final', required=True)
    step.add_argument('--lef', nargs='+', required=True)
    step.add_argument('--plan', required=True)
    step.add_argument('--out', required=True)
    step = commands.add_parser('report')
    step.add_argument('--base', required=True)
    step.add_argument('--plan', required=True)
    step.add_argument('--summary', required=True)
    step.add_argument('--comparison', required=True)
    step.add_argument('--route-drc', required=True)
    step.add_argument('--check', required=True)
    step.add_argument('--base-check', required=True)
    step.add_argument('--seconds', type=float)
    step.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        {'prepare': prepare, 'splice': splice, 'compare': compare, 'report': report}[args.command](args)
    except LayoutError as error:
        print(f'error: {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
