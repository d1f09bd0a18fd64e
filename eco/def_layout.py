"""DEF and LEF reading for the metal-only change: nets, wiring pieces and their shapes."""

import re
from collections import defaultdict


class LayoutError(Exception):
    pass


# lef: layers, vias, macros
class Library:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}

    def read(self, path):
        with open(path) as handle:
            lines = [line.split('#')[0] for line in handle.read().splitlines()]
        scale = 1000
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if not words:
                index += 1
                continue
            if words[0] == 'LAYER' and len(words) == 2 and not self._in_block(lines, index):
                index = self._layer(lines, index, words[1], scale)
            elif words[0] == 'VIA' and len(words) >= 2:
                index = self._via(lines, index, words[1], scale)
            elif words[0] == 'MACRO':
                index = self._macro(lines, index, words[1], scale)
            else:
                index += 1

    @staticmethod
    def _in_block(lines, index):
        return lines[index].startswith((' ', '\t'))

    def _layer(self, lines, index, name, scale):
        layer = {'type': None, 'width': 0, 'direction': None, 'area': 0}
        index += 1
        while not lines[index].split()[:2] == ['END', name]:
            words = lines[index].replace(';', ' ').split()
            if words[:1] == ['TYPE']:
                layer['type'] = words[1]
            elif words[:1] == ['WIDTH'] and len(words) == 2 and not layer['width']:
                layer['width'] = round(float(words[1]) * scale)
            elif words[:1] == ['DIRECTION']:
                layer['direction'] = words[1]
            elif words[:1] == ['AREA']:
                layer['area'] = round(float(words[1]) * scale * scale)
            index += 1
        if name not in self.layers:
            self.layer_order.append(name)
        self.layers[name] = layer
        return index + 1

    def _via(self, lines, index, name, scale):
        rects = []
        layer = None
        index += 1
        while not lines[index].split()[:2] == ['END', name]:
            words = lines[index].replace(';', ' ').split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                rects.append((layer, *(round(float(v) * scale) for v in words[1:5])))
            index += 1
        self.vias[name] = rects
        return index + 1

    def _macro(self, lines, index, name, scale):
        macro = {'size': (0, 0), 'pins': {}}
        index += 1
        pin = None
        layer = None
        while not lines[index].split()[:2] == ['END', name]:
            words = lines[index].replace(';', ' ').split()
            if words[:1] == ['SIZE']:
                macro['size'] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif words[:1] == ['PIN']:
                pin = {'direction': 'INPUT', 'use': 'SIGNAL', 'rects': []}
                macro['pins'][words[1]] = pin
            elif words[:1] == ['OBS']:
                pin = None
            elif pin is not None and words[:1] == ['DIRECTION']:
                pin['direction'] = words[1]
            elif pin is not None and words[:1] == ['USE']:
                pin['use'] = words[1]
            elif words[:1] == ['LAYER']:
                layer = words[1]
            elif pin is not None and words[:1] == ['RECT']:
                pin['rects'].append((layer, *(round(float(v) * scale) for v in words[1:5])))
            index += 1
        self.macros[name] = macro
        return index + 1

    def metal(self, name):
        return self.layers.get(name, {}).get('type') == 'ROUTING'


def orient_rect(rect, orient, size, origin):
    layer, x1, y1, x2, y2 = rect
    width, height = size
    ox, oy = origin
    if orient == 'N':
        xs, ys = (x1, x2), (y1, y2)
    elif orient == 'S':
        xs, ys = (width - x1, width - x2), (height - y1, height - y2)
    elif orient == 'FN':
        xs, ys = (width - x1, width - x2), (y1, y2)
    elif orient == 'FS':
        xs, ys = (x1, x2), (height - y1, height - y2)
    else:
        raise LayoutError(f'orientation {orient} is not handled')
    return (layer, ox + min(xs), oy + min(ys), ox + max(xs), oy + max(ys))


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


# def: sections, components, pins, nets
class Design:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        with open(path) as handle:
            self.lines = handle.read().split('\n')
        self.sections = {}
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words or line.startswith(' '):
                continue
            if words[0] in ('VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'GROUPS',
                            'BLOCKAGES', 'REGIONS') and len(words) >= 2 and words[1].isdigit():
                self.sections[words[0]] = [number, None]
            elif words[0] == 'END' and len(words) == 2 and words[1] in self.sections:
                self.sections[words[1]][1] = number
        for name in ('COMPONENTS', 'NETS', 'SPECIALNETS', 'PINS'):
            if name not in self.sections or self.sections[name][1] is None:
                raise LayoutError(f'{path}: no {name} section')
        self.vias = dict(library.vias)
        self.via_rules = {}
        self.ndr = {}
        self._read_vias()
        self._read_ndr()
        self.components = {}
        self._read_components()

    def section_lines(self, name):
        start, end = self.sections[name]
        return self.lines[start + 1:end]

    def _read_vias(self):
        if 'VIAS' not in self.sections:
            return
        text = ' '.join(self.section_lines('VIAS'))
        for entry in text.split(';'):
            words = entry.split()
            if not words:
                continue
            name = words[1]
            if 'VIARULE' in words:
                position = words.index('LAYERS')
                self.via_rules[name] = words[position + 1:position + 4]
                continue
            rects = []
            for match in re.finditer(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry):
                rects.append((match.group(1), *(int(match.group(k)) for k in range(2, 6))))
            self.vias[name] = rects

    def _read_ndr(self):
        if 'NONDEFAULTRULES' not in self.sections:
            return
        rule = None
        for line in self.section_lines('NONDEFAULTRULES'):
            words = line.split()
            if words[:1] == ['-']:
                rule = words[1]
                self.ndr[rule] = {}
            elif words[:2] == ['+', 'LAYER'] and 'WIDTH' in words:
                self.ndr[rule][words[2]] = int(words[words.index('WIDTH') + 1])

    def _read_components(self):
        for line in self.section_lines('COMPONENTS'):
            words = line.split()
            if words[:1] != ['-']:
                continue
            for status in ('PLACED', 'FIXED', 'COVER'):
                if status in words:
                    position = words.index(status)
                    x, y, orient = int(words[position + 2]), int(words[position + 3]), words[position + 5]
                    break
            else:
                x = y = 0
                orient = None
            self.components[words[1]] = (words[2], x, y, orient)

    def via_layers(self, name):
        if name in self.via_rules:
            return self.via_rules[name]
        layers = []
        for rect in self.vias[name]:
            if rect[0] not in layers:
                layers.append(rect[0])
        metals = [layer for layer in layers if self.library.metal(layer)]
        cuts = [layer for layer in layers if not self.library.metal(layer)]
        metals.sort(key=self.library.layer_order.index)
        return [metals[0], cuts[0], metals[-1]]

    def pin_rects(self, instance, pin):
        master, x, y, orient = self.components[instance]
        macro = self.library.macros[master]
        return [orient_rect(rect, orient, macro['size'], (x, y)) for rect in macro['pins'][pin]['rects']]

    def net_blocks(self, section='NETS'):
        """yield (first line, last line, text) for each net of a section"""
        start, end = self.sections[section]
        number = start + 1
        while number < end:
            if self.lines[number].startswith('    - '):
                first = number
                while not self.lines[number].rstrip().endswith(';'):
                    number += 1
                yield first, number, '\n'.join(self.lines[first:number + 1])
            number += 1


class Net:
    """a regular net: connections, attributes and routing pieces, each piece one NEW path"""

    def __init__(self, text):
        self.text = text
        body = text.strip()
        if not body.endswith(';'):
            raise LayoutError(f'net entry without end: {body[:80]}')
        words = body[:-1].split()
        self.name = words[1]
        self.connections = []
        self.attributes = []
        self.paths = []
        index = 2
        while index < len(words) and words[index] == '(':
            self.connections.append((words[index + 1], words[index + 2]))
            index += 4
        routing = None
        while index < len(words):
            if words[index] == '+' and index + 1 < len(words) and words[index + 1] in ('ROUTED', 'FIXED', 'COVER'):
                routing = []
                self.paths.append(routing)
                index += 2
                continue
            if routing is not None and words[index] == 'NEW':
                routing = []
                self.paths.append(routing)
                index += 1
                continue
            if words[index] == '+' and routing is not None:
                routing = None
            if routing is None:
                self.attributes.append(words[index])
            else:
                routing.append(words[index])
            index += 1
        self.use = 'SIGNAL'
        self.rule = None
        for position, word in enumerate(self.attributes):
            if word == 'USE':
                self.use = self.attributes[position + 1]
            elif word == 'NONDEFAULTRULE':
                self.rule = self.attributes[position + 1]


def path_pieces(words, design, rule=None):
    """pieces of one path: ('seg', layer, x1, y1, x2, y2, width), ('via', name, x, y), ('rect', layer, box)"""
    library = design.library
    layer = words[0]
    taper = False
    pieces = []
    point = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == 'TAPER':
            taper = True
        elif word in ('TAPERRULE', 'STYLE', 'MASK'):
            index += 1
        elif word == 'VIRTUAL':
            index += 4
            point = None
            continue
        elif word == '(':
            close = words.index(')', index)
            values = words[index + 1:close]
            x = point[0] if values[0] == '*' else int(values[0])
            y = point[1] if values[1] == '*' else int(values[1])
            if point is not None:
                width = library.layers[layer]['width']
                if rule and not taper and layer in design.ndr.get(rule, {}):
                    width = design.ndr[rule][layer]
                pieces.append(('seg', layer, point[0], point[1], x, y, width))
            point = (x, y)
            index = close + 1
            continue
        elif word == 'RECT':
            dx1, dy1, dx2, dy2 = (int(v) for v in words[index + 2:index + 6])
            pieces.append(('rect', layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index += 7
            continue
        else:
            pieces.append(('via', word, point[0], point[1]))
            bottom, _, top = design.via_layers(word)
            layer = top if layer == bottom else bottom
        index += 1
    return pieces


def piece_rects(piece, design):
    kind = piece[0]
    if kind == 'seg':
        _, layer, x1, y1, x2, y2, width = piece
        half = width // 2
        return [(layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)]
    if kind == 'rect':
        return [piece[1:]]
    _, name, x, y = piece
    return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in design.vias[name]]


def piece_layer(piece, design):
    """the layer a piece is counted on: its metal, or a via's cut layer"""
    if piece[0] == 'via':
        return design.via_layers(piece[1])[1]
    return piece[1]


def piece_key(piece):
    if piece[0] == 'seg':
        _, layer, x1, y1, x2, y2, width = piece
        return ('seg', layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width)
    return piece


def piece_length(piece):
    if piece[0] != 'seg':
        return 0
    return abs(piece[4] - piece[2]) + abs(piece[5] - piece[3])


def bucket(rects, grid=2000):
    table = defaultdict(list)
    for number, rect in rects:
        for gx in range(rect[1] // grid, rect[3] // grid + 1):
            for gy in range(rect[2] // grid, rect[4] // grid + 1):
                table[(rect[0], gx, gy)].append((number, rect))
    return table


def touching_pairs(rects, grid=2000):
    """pairs of owners whose rects touch on one layer; rects is a list of (owner, rect)"""
    pairs = set()
    for members in bucket(rects, grid).values():
        for first in range(len(members)):
            for second in range(first + 1, len(members)):
                a, b = members[first], members[second]
                if a[0] != b[0] and touch(a[1], b[1]):
                    pairs.add((min(a[0], b[0]), max(a[0], b[0])))
    return pairs


def live_pieces(pieces, design, terminals):
    """pieces that still lead to a terminal: each wire and via is an edge between points of its layers,
    and ends that meet no terminal are cut off until none is left; a patch lives on with the metal it
    touches. terminals maps a name to its pin rects."""
    edges = {}
    patches = []
    for index, (_, piece) in enumerate(pieces):
        if piece[0] == 'seg':
            edges[index] = ((piece[1], piece[2], piece[3]), (piece[1], piece[4], piece[5]))
        elif piece[0] == 'via':
            bottom, _, top = design.via_layers(piece[1])
            edges[index] = ((bottom, piece[2], piece[3]), (top, piece[2], piece[3]))
        else:
            patches.append(index)
    contacts = []
    for name, rects in terminals.items():
        for index, (first, second) in edges.items():
            for rect in piece_rects(pieces[index][1], design):
                if any(touch(rect, pin) for pin in rects):
                    contacts.extend((('pin', name), node) for node in (first, second) if node[0] == rect[0])
    incident = defaultdict(set)
    for index, (first, second) in edges.items():
        incident[first].add(index)
        incident[second].add(index)
    for number, (pin, node) in enumerate(contacts):
        incident[pin].add(('contact', number))
        incident[node].add(('contact', number))
    ends = {**edges, **{('contact', number): pair for number, pair in enumerate(contacts)}}
    todo = [node for node in incident if node[0] != 'pin' and len(incident[node]) == 1]
    while todo:
        node = todo.pop()
        if len(incident[node]) != 1:
            continue
        edge = incident[node].pop()
        for other in ends[edge]:
            incident[other].discard(edge)
            if other[0] != 'pin' and len(incident[other]) == 1:
                todo.append(other)
        del ends[edge]
    # what is left must join two terminals at least
    neighbours = defaultdict(set)
    for first, second in ends.values():
        neighbours[first].add(second)
        neighbours[second].add(first)
    live = set()
    seen = set()
    for start in list(neighbours):
        if start in seen:
            continue
        part = {start}
        stack = [start]
        while stack:
            for other in neighbours[stack.pop()]:
                if other not in part:
                    part.add(other)
                    stack.append(other)
        seen |= part
        if sum(1 for node in part if node[0] == 'pin') >= 2:
            live |= {edge for edge, pair in ends.items() if pair[0] in part and not isinstance(edge, tuple)}
    metal = [rect for index in live for rect in piece_rects(pieces[index][1], design)]
    for index in patches:
        patch = pieces[index][1][1:]
        if any(touch(patch, other) for other in metal):
            live.add(index)
    return live


def connected_groups(pieces, design, terminals):
    """terminal groups joined by the metal of the pieces, by touching shapes"""
    owners = []
    for index, (_, piece) in enumerate(pieces):
        owners.extend((('piece', index), rect) for rect in piece_rects(piece, design) if design.library.metal(rect[0]))
    for name, rects in terminals.items():
        owners.extend((('pin', name), rect) for rect in rects)
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in touching_pairs(owners):
        parent[find(a)] = find(b)
    groups = defaultdict(set)
    for name in terminals:
        groups[find(('pin', name))].add(name)
    return sorted(sorted(group) for group in groups.values())


def split_segments(pieces, design):
    """cut every wire where another piece of the net meets it, so that a dead end can be cut off a live
    wire; pieces are (path number, piece) and keep their path number"""
    points = defaultdict(set)
    for _, piece in pieces:
        if piece[0] == 'seg':
            points[piece[1]].update({(piece[2], piece[3]), (piece[4], piece[5])})
        elif piece[0] == 'via':
            bottom, _, top = design.via_layers(piece[1])
            points[bottom].add((piece[2], piece[3]))
            points[top].add((piece[2], piece[3]))
    result = []
    for number, piece in pieces:
        if piece[0] != 'seg':
            result.append((number, piece))
            continue
        _, layer, x1, y1, x2, y2, width = piece
        if x1 == x2:
            low, high = sorted((y1, y2))
            cuts = sorted({y for x, y in points[layer] if x == x1 and low < y < high} | {low, high})
            parts = [('seg', layer, x1, a, x1, b, width) for a, b in zip(cuts, cuts[1:])]
        elif y1 == y2:
            low, high = sorted((x1, x2))
            cuts = sorted({x for x, y in points[layer] if y == y1 and low < x < high} | {low, high})
            parts = [('seg', layer, a, y1, b, y1, width) for a, b in zip(cuts, cuts[1:])]
        else:
            parts = [piece]
        result.extend((number, part) for part in (parts or [piece]))
    return result


def path_text(words, pieces, design):
    """a path rewritten from the live parts of its wires, merged where they join"""
    prefix = [words[0]] + [w for w in words[1:3] if w in ('TAPER',)]
    segments = sorted(piece for piece in pieces if piece[0] == 'seg')
    merged = []
    for piece in segments:
        if merged and merged[-1][1] == piece[1] and merged[-1][6] == piece[6] and (
                (merged[-1][2] == merged[-1][4] == piece[2] == piece[4] and merged[-1][5] == piece[3]) or
                (merged[-1][3] == merged[-1][5] == piece[3] == piece[5] and merged[-1][4] == piece[2])):
            last = merged[-1]
            merged[-1] = (last[0], last[1], last[2], last[3], piece[4], piece[5], last[6])
        else:
            merged.append(piece)
    texts = []
    for piece in merged:
        texts.append(' '.join(prefix + ['(', str(piece[2]), str(piece[3]), ')', '(', str(piece[4]), str(piece[5]), ')']))
    return texts
