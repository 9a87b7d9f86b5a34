#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib

STRIPE = re.compile(r'(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)')
NET = re.compile(r'^\s*- (\S+) ')


def fail(message):
    print(f'feed_points: {message}', file=sys.stderr)
    sys.exit(1)


def read_straps(path, layer):
    """Straight stripes of each special net on one layer, as (x0, y0, x1, y1, half width) in DEF units."""
    straps = {}
    units = None
    net = None
    with open(path) as def_file:
        in_special = False
        for line in def_file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('SPECIALNETS'):
                in_special = True
            elif line.startswith('END SPECIALNETS'):
                break
            elif in_special:
                if match := NET.match(line):
                    net = match.group(1)
                for name, width, x0, y0, x1, y1 in STRIPE.findall(line):
                    if name != layer:
                        continue
                    x1 = x0 if x1 == '*' else x1
                    y1 = y0 if y1 == '*' else y1
                    straps.setdefault(net, []).append((int(x0), int(y0), int(x1), int(y1), int(width) / 2))
    if units is None or not straps:
        fail(f'{path} gives no units or no {layer} stripes')
    return units, straps


def on_strap(x, y, straps):
    for x0, y0, x1, y1, half in straps:
        if x0 == x1 and abs(x - x0) <= half and min(y0, y1) <= y <= max(y0, y1):
            return True
        if y0 == y1 and abs(y - y0) <= half and min(x0, x1) <= x <= max(x0, x1):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description='list the feed points under each supply bump, held to the routed straps')
    parser.add_argument('sources', help="the grid's feed points (sources.NET = [[layer, x, y], ...])")
    parser.add_argument('bumps', help='bump map: net, x_um, y_um, size_um')
    parser.add_argument('def_file', help='routed DEF whose straps the feed points must lie on')
    parser.add_argument('csv_file')
    args = parser.parse_args()

    try:
        with open(args.sources, 'rb') as handle:
            sources = tomllib.load(handle)['sources']
        with open(args.bumps) as handle:
            bumps = [(row['net'], float(row['x_um']), float(row['y_um']), float(row['size_um']))
                     for row in csv.DictReader(handle)]
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f'cannot read the feed points or the bumps: {error}')
    if not bumps:
        fail(f'{args.bumps} holds no bump')

    layers = {point[0] for points in sources.values() for point in points}
    if len(layers) != 1:
        fail(f'feed points on {len(layers)} layers: {sorted(layers)}')
    layer = layers.pop()
    units, straps = read_straps(args.def_file, layer)

    rows = []
    fed = set()
    for net, points in sorted(sources.items()):
        own = [bump for bump in bumps if bump[0] == net]
        if not own:
            fail(f'no bump of {net}')
        for _, x, y in points:
            if not on_strap(round(x * units), round(y * units), straps.get(net, [])):
                fail(f'{net} feed point ({x:.3f}, {y:.3f}) lies on no {layer} strap of {net} in {args.def_file}')
            bump = min(own, key=lambda bump: (bump[1] - x) ** 2 + (bump[2] - y) ** 2)
            reach = bump[3] / 2 + 0.5 / units
            if abs(bump[1] - x) > reach or abs(bump[2] - y) > reach:
                fail(f'{net} feed point ({x:.3f}, {y:.3f}) lies under no bump')
            fed.add(bump)
            rows.append({'net': net, 'layer': layer, 'x_um': f'{x:.3f}', 'y_um': f'{y:.3f}',
                         'bump_x_um': f'{bump[1]:.3f}', 'bump_y_um': f'{bump[2]:.3f}', 'bump_size_um': f'{bump[3]:.1f}'})
    unfed = [bump for bump in bumps if bump not in fed]
    if unfed:
        fail(f'{len(unfed)} bumps have no feed point, first {unfed[0][0]} at ({unfed[0][1]:.3f}, {unfed[0][2]:.3f})')

    with open(args.csv_file, 'w', newline='') as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    counts = ', '.join(f'{net} {sum(1 for row in rows if row["net"] == net)} points under '
                       f'{sum(1 for bump in bumps if bump[0] == net)} bumps' for net in sorted(sources))
    print(f'feed_points: {counts}, on {layer}, to {args.csv_file}')


if __name__ == '__main__':
    main()
