#!/usr/bin/env python3
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'scan'))
from chains import BUFFER, INVERTER, SCAN_FLOP, SCAN_IN, SCAN_OUT, Level, check_level  # noqa: E402
from netlist import parse_netlist, port_directions  # noqa: E402


def fail(message):
    print(f'scan_order: {message}', file=sys.stderr)
    sys.exit(1)


def walk(level, out_bit, blocks):
    """Flip-flops of one chain from scan_in to scan_out, each with the inversions
    from its state to scan_out, and the chain's scan input and total inversions."""
    found = []
    inversions = 0
    net = out_bit
    seen = set()
    for _ in range(len(level.module.instances) + len(level.module.assigns) + 2):
        driver = level.drivers.get(net) if net else None
        if driver is None:
            fail(f'{out_bit}: net {net} is undriven')
        kind, where = driver
        if kind == 'port':
            match = SCAN_IN.match(where)
            if not match:
                fail(f'{out_bit} reaches input port {where}')
            found.reverse()
            return found, int(match.group(1)), inversions
        if kind == 'assign':
            net = where
            continue
        instance, pin = driver
        if instance.name in seen:
            fail(f'{out_bit} loops at {instance.name}')
        seen.add(instance.name)
        if SCAN_FLOP.match(instance.master) and pin == 'QN':
            inversions += 1
            found.append((instance.name, inversions))
            net = level.pin_net(instance, 'SI')
        elif BUFFER.match(instance.master) and pin == 'Y':
            net = level.pin_net(instance, 'A')
        elif INVERTER.match(instance.master) and pin == 'Y':
            inversions += 1
            net = level.pin_net(instance, 'A')
        elif instance.master in blocks and SCAN_OUT.match(pin):
            index = int(SCAN_OUT.match(pin).group(1))
            inner, _, inner_inversions = blocks[instance.master][index]
            for name, own in reversed(inner):
                found.append((f'{instance.name}/{name}', inversions + own))
            inversions += inner_inversions
            net = level.pin_net(instance, f'scan_in[{index}]')
        else:
            fail(f'{out_bit} passes through {instance.master} {instance.name} (pin {pin})')
    fail(f'{out_bit} does not end')


def chains_of(level, blocks):
    outs = sorted((int(SCAN_OUT.match(bit).group(1)), bit) for bit in level.module.port_bits() if SCAN_OUT.match(bit))
    if not outs:
        fail(f'{level.module.name} has no scan outputs')
    return {index: walk(level, bit, blocks) for index, bit in outs}


def main():
    parser = argparse.ArgumentParser(description='list each scan chain in shift order, from scan_in to scan_out')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--models', nargs='+', required=True, help="model files that give the cells' pin directions")
    parser.add_argument('--block-netlist')
    parser.add_argument('--block')
    parser.add_argument('--out', required=True, help='CSV of chain, position, instance and polarity')
    args = parser.parse_args()

    directions = {}
    for path in args.models:
        with open(path) as handle:
            directions.update(port_directions(handle.read()))

    levels = {}
    blocks = {}
    if args.block:
        with open(args.block_netlist) as handle:
            block_module = parse_netlist(handle.read())[args.block]
        levels[args.block] = check_level(block_module, directions, {}, [])
        blocks[args.block] = chains_of(levels[args.block], {})
    with open(args.netlist) as handle:
        module = parse_netlist(handle.read())[args.top]
    level = Level(module, directions, levels)
    if level.problems:
        fail(level.problems[0])

    # A bit from scan_in meets every inversion of the chain on its way out.
    # A flop's state has met those ahead of it: the total less its own count
    # towards scan_out.
    rows = []
    for index, (flops, source, total) in sorted(chains_of(level, blocks).items()):
        if source != index:
            fail(f'scan_out[{index}] is fed from scan_in[{source}]')
        for position, (name, own) in enumerate(flops):
            name = '/'.join(part.lstrip('\\') for part in name.split('/'))
            rows.append({'chain': index, 'position': position, 'instance': name,
                         'state_polarity': 'inverted' if (total - own) % 2 else 'same'})
        print(f'scan_order: chain {index}, {len(flops)} flip-flops, scan_out '
              f'{"inverted" if total % 2 else "not inverted"} against scan_in')

    with open(args.out, 'w', newline='') as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


if __name__ == '__main__':
    main()
