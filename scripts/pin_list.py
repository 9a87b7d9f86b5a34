#!/usr/bin/env python3
import argparse
import csv
import re
import sys

PIN_START = re.compile(r'^\s*- (\S+) \+ NET (\S+)')
SHAPE = re.compile(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)')
PLACEMENT = re.compile(r'\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)')

# Orientation of a pin shape, as DEF turns its lower left and upper right
TURNS = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}


EDGE_ORDER = ['north', 'east', 'south', 'west']


def fail(message):
    print(f'pin_list: {message}', file=sys.stderr)
    sys.exit(1)


def design_name(path):
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('DESIGN '):
                return line.split()[1]
            if line.startswith('COMPONENTS'):
                break
    fail(f'{path} names no design')


def read_pins(path):
    units = None
    die = None
    declared = None
    statements = []
    try:
        def_file = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    with def_file:
        in_pins = False
        text = ''
        for line in def_file:
            if not in_pins:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = int(line.split()[3])
                elif line.startswith('DIEAREA'):
                    numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                    if len(numbers) != 4:
                        fail(f'die area is not a rectangle: {line.strip()}')
                    die = numbers
                elif line.startswith('PINS '):
                    declared = int(line.split()[1])
                    in_pins = True
                continue
            if line.startswith('END PINS'):
                break
            text += line
            if line.rstrip().endswith(';'):
                statements.append(text)
                text = ''
        else:
            fail(f'{path} has no complete PINS section')
    if units is None or die is None:
        fail(f'{path} gives no units or die area ahead of its pins')
    if len(statements) != declared:
        fail(f'{path} declares {declared} pins and holds {len(statements)}')
    return units, die, statements


def pin_row(statement, units, die):
    start = PIN_START.match(statement)
    if not start:
        fail(f'unread pin: {statement.strip()[:80]}')
    name = start.group(1)
    if '+ SPECIAL' in statement:
        return None
    direction = re.search(r'\+ DIRECTION (\S+)', statement)
    shapes = SHAPE.findall(statement)
    placements = PLACEMENT.findall(statement)
    if not direction or len(shapes) != 1 or len(placements) != 1:
        fail(f'pin {name} needs one direction, one shape and one placement')
    layer, *corners = shapes[0]
    x0, y0, x1, y1 = (int(value) for value in corners)
    px, py, orient = placements[0]
    if orient not in TURNS:
        fail(f'pin {name} has orientation {orient}')
    turn = TURNS[orient]
    ax, ay = turn(x0, y0)
    bx, by = turn(x1, y1)
    left, right = sorted((ax + int(px), bx + int(px)))
    bottom, top = sorted((ay + int(py), by + int(py)))

    die_left, die_bottom, die_right, die_top = die
    edges = []
    if left <= die_left:
        edges.append('west')
    if right >= die_right:
        edges.append('east')
    if bottom <= die_bottom:
        edges.append('south')
    if top >= die_top:
        edges.append('north')
    if len(edges) != 1:
        fail(f'pin {name} touches {len(edges)} die edges')
    edge = edges[0]

    # Width runs along the edge, length into the die. The offset is the
    # centre's distance from the die's lower left corner along the edge.
    if edge in ('west', 'east'):
        width, length = top - bottom, right - left
        offset = (bottom + top) / 2 - die_bottom
    else:
        width, length = right - left, top - bottom
        offset = (left + right) / 2 - die_left
    return {
        'name': name,
        'direction': direction.group(1).lower(),
        'width_um': f'{width / units:.3f}',
        'length_um': f'{length / units:.3f}',
        'edge': edge,
        'offset_um': f'{offset / units:.3f}',
        'layer': layer,
        'x_um': f'{(left + right) / 2 / units:.3f}',
        'y_um': f'{(bottom + top) / 2 / units:.3f}',
        'box': (left, bottom, right, top),
    }


# Where a point of the master lands in a placement, as DEF places a block:
# turned by its orientation, then moved so that its box's lower left corner
# lies on the placement point. Width and height are the master's.
PLACED = {
    'N': lambda x, y, w, h: (x, y),
    'S': lambda x, y, w, h: (w - x, h - y),
    'W': lambda x, y, w, h: (h - y, x),
    'E': lambda x, y, w, h: (y, w - x),
    'FN': lambda x, y, w, h: (w - x, y),
    'FS': lambda x, y, w, h: (x, h - y),
    'FW': lambda x, y, w, h: (y, x),
    'FE': lambda x, y, w, h: (h - y, w - x),
}


def read_placements(path, master, instances):
    """Placement point and orientation of each named instance of the master."""
    component = re.compile(r'^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)')
    found = {}
    units = None
    try:
        def_file = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    with def_file:
        in_components = False
        for line in def_file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS '):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_components and (match := component.match(line)) and match.group(1) in instances:
                name, cell, x, y, orient = match.groups()
                if cell != master:
                    fail(f'{name} in {path} is a {cell}, not a {master}')
                if orient not in PLACED:
                    fail(f'{name} in {path} has orientation {orient}')
                found[name] = (int(x), int(y), orient)
    missing = [name for name in instances if name not in found]
    if missing:
        fail(f'{path} does not place {", ".join(missing)}')
    return units, found


def land(row, die, placement):
    """Centre and edge of a master's pin in one placement."""
    die_left, die_bottom, die_right, die_top = die
    width, height = die_right - die_left, die_top - die_bottom
    px, py, orient = placement
    left, bottom, right, top = row['box']
    corners = [PLACED[orient](x - die_left, y - die_bottom, width, height) for x, y in ((left, bottom), (right, top))]
    (ax, ay), (bx, by) = corners
    left, right = sorted((ax + px, bx + px))
    bottom, top = sorted((ay + py, by + py))
    if orient in ('N', 'S', 'FN', 'FS'):
        box = (px, py, px + width, py + height)
    else:
        box = (px, py, px + height, py + width)
    edges = [edge for edge, hit in (('west', left <= box[0]), ('east', right >= box[2]),
                                    ('south', bottom <= box[1]), ('north', top >= box[3])) if hit]
    if len(edges) != 1:
        fail(f'pin {row["name"]} touches {len(edges)} edges of its placed block')
    return (left + right) / 2, (bottom + top) / 2, edges[0]


def main():
    parser = argparse.ArgumentParser(description="list a DEF's signal pins in order along each edge, with layer, "
                                     "centre and size, and where they land in a parent's placements")
    parser.add_argument('def_file')
    parser.add_argument('csv_file')
    parser.add_argument('--placed-in', metavar='PARENT_DEF', help="the parent's DEF, which places this block")
    parser.add_argument('--instances', nargs='+', default=[], help='instances of this block in the parent')
    args = parser.parse_args()
    if bool(args.placed_in) != bool(args.instances):
        fail('--placed-in and --instances go together')

    units, die, statements = read_pins(args.def_file)
    rows = [row for row in (pin_row(statement, units, die) for statement in statements) if row]
    if not rows:
        fail(f'{args.def_file} has no signal pins')
    rows.sort(key=lambda row: (EDGE_ORDER.index(row['edge']), float(row['offset_um']), row['name']))

    if args.placed_in:
        master = design_name(args.def_file)
        parent_units, placements = read_placements(args.placed_in, master, args.instances)
        if parent_units != units:
            fail(f'{args.placed_in} has {parent_units} units a micron and {args.def_file} {units}')
        for row in rows:
            for instance in args.instances:
                x, y, edge = land(row, die, placements[instance])
                row[f'{instance}_x_um'] = f'{x / units:.3f}'
                row[f'{instance}_y_um'] = f'{y / units:.3f}'
                row[f'{instance}_edge'] = edge
    for row in rows:
        del row['box']

    with open(args.csv_file, 'w', newline='') as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    counts = {}
    for row in rows:
        counts[row['edge']] = counts.get(row['edge'], 0) + 1
    summary = ', '.join(f'{edge} {count}' for edge, count in sorted(counts.items()))
    print(f'pin_list: {len(rows)} signal pins ({summary}) to {args.csv_file}')


if __name__ == '__main__':
    main()
