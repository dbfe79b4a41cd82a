#!/usr/bin/env python3
# Pin order tables

import argparse
import os
import re
import sys
import textwrap

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
TECH_LEF = os.path.join(FLOW_HOME, 'platforms/asap7/lef/asap7_tech_1x_201209.lef')
EDGE_ORDER = ['north', 'south', 'west', 'east']
EDGE_DIRECTIONS = {'north': 'west to east', 'south': 'west to east',
                   'west': 'south to north', 'east': 'south to north'}
TOLERANCE = 0.0005


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure('no file %s' % path)
    with open(path) as handle:
        return handle.read()


def routing_layers(path):
    """Direction and minimum width of each routing layer of the tech LEF."""
    layers = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == 'LAYER' and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif words[0] == 'END' and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] == 'TYPE':
            layers[name]['type'] = words[1]
        elif name and words[0] == 'DIRECTION':
            layers[name]['direction'] = words[1]
        elif name and words[0] == 'WIDTH' and len(words) >= 3 and words[2] == ';':
            layers[name].setdefault('width', float(words[1]))
    routing = {name: layer for name, layer in layers.items()
               if layer.get('type') == 'ROUTING' and 'direction' in layer and 'width' in layer}
    if not routing:
        raise Failure('no routing layer with a direction and width in %s' % path)
    return routing


def layer_from_shape(layers, edge, across, where):
    """Name the one layer that runs into the edge with the pin's width."""
    direction = 'VERTICAL' if edge in ('north', 'south') else 'HORIZONTAL'
    matches = [name for name, layer in layers.items()
               if layer['direction'] == direction and abs(layer['width'] - across) < TOLERANCE]
    if len(matches) != 1:
        raise Failure('%s: %.3f um wide on the %s edge fits %s' %
                      (where, across, edge, ' and '.join(sorted(matches)) or 'no layer'))
    return matches[0]


def edge_of(box, width, height, where):
    x0, y0, x1, y1 = box
    edges = []
    if abs(y1 - height) < TOLERANCE:
        edges.append('north')
    if abs(y0) < TOLERANCE:
        edges.append('south')
    if abs(x0) < TOLERANCE:
        edges.append('west')
    if abs(x1 - width) < TOLERANCE:
        edges.append('east')
    if len(edges) != 1:
        raise Failure('%s at %.3f %.3f %.3f %.3f touches %s' %
                      (where, x0, y0, x1, y1, ' and '.join(edges) or 'no edge'))
    return edges[0]


def make_pin(name, box, edge, layer):
    x0, y0, x1, y1 = box
    along = (x0 + x1) / 2 if edge in ('north', 'south') else (y0 + y1) / 2
    return {'name': name, 'edge': edge, 'layer': layer, 'at': along}


def read_top(path, layers):
    """Pins of the top from the floorplan shapes that flow/ccu/outline.tcl writes."""
    die = None
    boxes = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind not in ('die', 'core', 'slice', 'row', 'region', 'pin'):
            raise Failure('%s:%d: unknown line %r' % (path, number, line))
        try:
            box = tuple(float(value) for value in words[2:6])
        except ValueError:
            raise Failure('%s:%d: unparsed line %r' % (path, number, line))
        if len(box) != 4:
            raise Failure('%s:%d: unparsed line %r' % (path, number, line))
        if kind == 'die':
            die = box
        elif kind == 'pin':
            boxes.append((words[1], box, number))
    if die is None:
        raise Failure('%s: no die line' % path)
    if not boxes:
        raise Failure('%s: no pin lines' % path)

    pins = []
    seen = set()
    for name, box, number in boxes:
        where = '%s:%d %s' % (path, number, name)
        if name in seen:
            raise Failure('%s: the pin has two shapes' % where)
        seen.add(name)
        edge = edge_of(box, die[2], die[3], where)
        across = box[2] - box[0] if edge in ('north', 'south') else box[3] - box[1]
        pins.append(make_pin(name, box, edge, layer_from_shape(layers, edge, across, where)))
    return pins, die


def read_slice(path):
    """Signal pins of the slice abstract, with the layer that the LEF gives."""
    text = read_text(path)
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    if not size:
        raise Failure('%s: no SIZE line' % path)
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    blocks = 0
    for match in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        blocks += 1
        name, body = match.group(1), match.group(2)
        use = re.search(r'USE\s+(\w+)', body)
        if use and use.group(1) in ('POWER', 'GROUND'):
            continue
        shapes = re.findall(r'LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', body)
        if len(shapes) != 1 or len(re.findall(r'\bRECT\b', body)) != 1:
            raise Failure('%s: pin %s has %d shapes, expected one' % (path, name, len(re.findall(r'\bRECT\b', body))))
        layer = shapes[0][0]
        box = tuple(float(value) for value in shapes[0][1:])
        edge = edge_of(box, width, height, '%s pin %s' % (path, name))
        pins.append(make_pin(name, box, edge, layer))
    declared = len(re.findall(r'^\s*PIN\s+\S+\s*$', text, re.M))
    if not pins:
        raise Failure('%s: no signal pins' % path)
    if blocks != declared:
        raise Failure('%s: %d PIN lines, but %d PIN blocks read' % (path, declared, blocks))
    return pins, (0.0, 0.0, width, height)


def split_name(name):
    match = re.fullmatch(r'(.+)\[(\d+)\]', name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def group_buses(pins):
    """Join neighbours on one layer that are consecutive bits of one bus."""
    rows = []
    for pin in pins:
        base, bit = split_name(pin['name'])
        last = rows[-1] if rows else None
        if (last and bit is not None and last['base'] == base and last['layer'] == pin['layer']
                and last['last_bit'] is not None):
            step = bit - last['last_bit']
            if abs(step) == 1 and (last['step'] in (0, step)):
                last.update(last_bit=bit, step=step, last_at=pin['at'], count=last['count'] + 1)
                continue
        rows.append({'base': base, 'layer': pin['layer'], 'first_bit': bit, 'last_bit': bit,
                     'step': 0, 'first_at': pin['at'], 'last_at': pin['at'], 'count': 1})
    return rows


def layer_rank(name):
    number = re.sub(r'\D', '', name)
    return (int(number) if number else 0, name)


def edge_rows(pins, edge):
    on_edge = [pin for pin in pins if pin['edge'] == edge]
    rows = []
    for layer in sorted({pin['layer'] for pin in on_edge}, key=layer_rank):
        ordered = sorted((pin for pin in on_edge if pin['layer'] == layer), key=lambda pin: pin['at'])
        rows.extend(group_buses(ordered))
    return on_edge, rows


def list_table(caption, header, rows, widths=None):
    lines = ['.. list-table:: %s' % caption, '   :header-rows: 1']
    if widths:
        lines.append('   :widths: %s' % ' '.join(str(width) for width in widths))
    lines.append('')
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(('   %s %s' % ('* -' if index == 0 else '  -', cell)).rstrip())
    lines.append('')
    return lines


def level_section(title, level_text, pins):
    lines = [title, '-' * len(title), '', textwrap.fill(level_text, 79), '']
    summary = []
    edges = []
    for edge in EDGE_ORDER:
        on_edge, rows = edge_rows(pins, edge)
        if not on_edge:
            continue
        edges.append((edge, rows))
        for layer in sorted({pin['layer'] for pin in on_edge}, key=layer_rank):
            spots = sorted(pin['at'] for pin in on_edge if pin['layer'] == layer)
            summary.append([edge.capitalize(), layer, '{:,}'.format(len(spots)),
                            '%.3f' % spots[0], '%.3f' % spots[-1]])
    lines += list_table('Pins per edge and layer (um along the edge)',
                        ['Edge', 'Layer', 'Pins', 'First', 'Last'], summary)

    for edge, rows in edges:
        heading = '%s edge' % edge.capitalize()
        lines += [heading, '~' * len(heading), '']
        table = []
        for row in rows:
            if row['first_bit'] is None:
                bits = ''
            elif row['count'] == 1:
                bits = str(row['first_bit'])
            else:
                bits = '%d to %d' % (row['first_bit'], row['last_bit'])
            table.append(['``%s``' % row['base'], bits, '%.3f' % row['first_at'],
                          '%.3f' % row['last_at'], row['layer']])
        lines += list_table('%s edge, %s (um)' % (edge.capitalize(), EDGE_DIRECTIONS[edge]),
                            ['Pin', 'Bits, first to last', 'First', 'Last', 'Layer'],
                            table, widths=[40, 18, 14, 14, 14])
    return lines


def main():
    parser = argparse.ArgumentParser(description='Write the pin order tables of the top and the slice.')
    parser.add_argument('--top-shapes', default=os.path.join(PROJECT, 'build/ccu/floorplan_shapes.txt'))
    parser.add_argument('--slice-lef', default=os.path.join(PROJECT, 'build/ccu_slice/views/ccu_slice.lef'))
    parser.add_argument('--tech-lef', default=TECH_LEF)
    parser.add_argument('--top-run', required=True, help='run that made the top floorplan')
    parser.add_argument('--slice-run', required=True, help='run that made the slice LEF')
    parser.add_argument('--out', default=os.path.join(PROJECT, 'doc/pins.rst'))
    arguments = parser.parse_args()

    try:
        layers = routing_layers(arguments.tech_lef)
        print('pin_tables: %d routing layers from %s' % (len(layers), arguments.tech_lef))
        top_pins, top_die = read_top(arguments.top_shapes, layers)
        print('pin_tables: %d top pins from %s' % (len(top_pins), arguments.top_shapes))
        slice_pins, slice_die = read_slice(arguments.slice_lef)
        print('pin_tables: %d slice pins from %s' % (len(slice_pins), arguments.slice_lef))

        # Check the top's cluster and NoC pins against the slice pins below them
        slice_layers = {pin['name']: pin['layer'] for pin in slice_pins}
        checked = 0
        for pin in top_pins:
            match = re.fullmatch(r'(cluster|noc)(\d)_(.+)', pin['name'])
            if not match:
                continue
            below = '%s_%s' % (match.group(1), match.group(3))
            if below not in slice_layers:
                raise Failure('top pin %s has no slice pin %s' % (pin['name'], below))
            if slice_layers[below] != pin['layer']:
                raise Failure('top pin %s is on %s, its slice pin on %s' %
                              (pin['name'], pin['layer'], slice_layers[below]))
            checked += 1
        print('pin_tables: %d top cluster and NoC pins on the layer of their slice pin' % checked)
    except Failure as failure:
        print('pin_tables: FAIL: %s' % failure, file=sys.stderr)
        return 1

    title = 'Leuser-CCU pin order'
    lines = [title, '=' * len(title), '',
             'This file is generated by ``scripts/pin_tables.py`` and must not be edited by hand.',
             '',
             textwrap.fill('The top pins are those of run %s and the slice pins those of the LEF of run %s. '
             'Coordinates are pin centres in um from the lower left corner of the die, along the '
             'edge. A bus whose bits stand next to each other on one layer takes one row, and '
             'its first bit stands at the first coordinate. The layers of the top pins follow '
             'from their widths in the kit\'s technology LEF.' % (arguments.top_run, arguments.slice_run), 79),
             '']
    top_text = ('The die is %.2f by %.2f um. Each cluster and NoC pin stands on the north or south '
                'edge in line with its slice pin and on the same layer.' % (top_die[2], top_die[3]))
    lines += level_section('Top (``ccu``)', top_text, top_pins)
    slice_text = ('The slice is %.2f by %.2f um as drawn (orientation R0). North is the outer edge, '
                  'which faces the die edge in every orientation, and south the inner edge, which '
                  'faces the spine. Slices 3 to 5 stand mirrored about the x axis, so the x '
                  'coordinates hold for every slice.' % (slice_die[2], slice_die[3]))
    lines += level_section('Slice (``ccu_slice``)', slice_text, slice_pins)

    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines).rstrip('\n') + '\n')
    print('pin_tables: wrote %s' % arguments.out)
    return 0


if __name__ == '__main__':
    sys.exit(main())
