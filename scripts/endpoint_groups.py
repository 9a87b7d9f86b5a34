#!/usr/bin/env python3
"""Sorts the endpoints of a flow/flat/endpoints.tcl report by group.

A group is the unit of the worst path's startpoint and that of its endpoint:
up to two levels of a register's or macro's instance path, with indices
folded (port[*].u_tok_in, u_look.channel[*]), a port's bus name, and inside
a slice the placement and the slice's own unit. Prints each group's endpoint count and worst slack, worst first. Stops
on a report without its endpoint count or end line, or with a line it does
not read.
"""
import argparse
import re
import sys
from collections import defaultdict

INDEX = re.compile(r'\[\d+\]')


def unit(name):
    """Group name of one path end: at most two levels of the instance path."""
    name = name.lstrip('\\')
    if name.startswith('u_slice') and '/' in name:
        head, rest = name.split('/', 1)
        return f'{head}/{unit(rest)}'
    if '/' in name:
        name = name.rsplit('/', 1)[0]
    parts = name.split('.')
    if len(parts) == 1:
        found = re.match(r'^([A-Za-z_][A-Za-z0-9_]*)', name)
        if not found:
            raise ValueError(f'cannot name the unit of {name}')
        return found.group(1)
    kept = parts[:min(2, len(parts) - 1)]
    return '.'.join(re.sub(r'_\d+$', '_*', INDEX.sub('[*]', part)) for part in kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report')
    parser.add_argument('--placements', action='store_true',
                        help='keep u_slice0..3 apart instead of folding them into u_slice*')
    args = parser.parse_args()
    lines = open(args.report).read().splitlines()
    if not lines or not lines[0].startswith('session ') or lines[-1] != 'end':
        sys.exit(f'{args.report}: no session line or no end line')
    count_line = lines[-2].split()
    if count_line[0] != 'endpoints':
        sys.exit(f'{args.report}: no endpoint count')
    groups = defaultdict(list)
    for line in lines[1:-2]:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f'{args.report}: unread line: {line}')
        slack, start, end = float(fields[0]), unit(fields[1]), unit(fields[2])
        if not args.placements:
            start = re.sub(r'^u_slice[0-3]/', 'u_slice*/', start)
            end = re.sub(r'^u_slice[0-3]/', 'u_slice*/', end)
        groups[(start, end)].append(slack)
    total = sum(len(v) for v in groups.values())
    if total != int(count_line[1]):
        sys.exit(f'{args.report}: {total} endpoints read, {count_line[1]} counted')
    print(lines[0])
    print(f'{"endpoints":>9} {"worst ps":>9} {"sum ps":>10}  from -> to')
    for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f'{len(slacks):9d} {min(slacks):9.1f} {sum(slacks):10.1f}  {start} -> {end}')
    print(f'{total:9d} endpoints in {len(groups)} groups')


if __name__ == '__main__':
    main()
