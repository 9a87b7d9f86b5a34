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


def fail(message):
    print(f'pin_list: {message}', file=sys.stderr)
    sys.exit(1)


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

    # Width runs along the edge, length into the die
    if edge in ('west', 'east'):
        width, length = top - bottom, right - left
    else:
        width, length = right - left, top - bottom
    return {
        'name': name,
        'direction': direction.group(1).lower(),
        'width_um': f'{width / units:.3f}',
        'length_um': f'{length / units:.3f}',
        'edge': edge,
        'layer': layer,
        'x_um': f'{(left + right) / 2 / units:.3f}',
        'y_um': f'{(bottom + top) / 2 / units:.3f}',
    }


def main():
    parser = argparse.ArgumentParser(description="list a DEF's signal pins with edge, layer, centre and size")
    parser.add_argument('def_file')
    parser.add_argument('csv_file')
    args = parser.parse_args()

    units, die, statements = read_pins(args.def_file)
    rows = [row for row in (pin_row(statement, units, die) for statement in statements) if row]
    if not rows:
        fail(f'{args.def_file} has no signal pins')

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
