#!/usr/bin/env python3
import argparse
import csv
import re
import sys

PORTS = r'\[get_ports \{([^}]*)\}\]'
DELAY = re.compile(r'^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]((?: -\w+)*)'
                   r'(?: -reference_pin \[get_pins \{[^}]*\}\])? ' + PORTS + r'$')
LOAD = re.compile(r'^set_load -pin_load (-?[0-9.]+) ' + PORTS + r'$')
DRIVER = re.compile(r'^set_driving_cell .*-lib_cell (\S+) .*' + PORTS + r'$')
CASE = re.compile(r'^set_case_analysis (\S+) ' + PORTS + r'$')
CLOCK = re.compile(r'^create_clock .*' + PORTS + r'$')
BUS = re.compile(r'^(.*?)(?:\[\d+\])?$')


def fail(message):
    print(f'budgets: {message}', file=sys.stderr)
    sys.exit(1)


def read_sdc(path):
    """Delays, loads, drivers and held values of every port, as the SDC sets them."""
    ports = {}
    clocks = set()
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')

    def port(name):
        return ports.setdefault(name, {'direction': None, 'max': None, 'min': None, 'load': None,
                                       'driver': None, 'held': '', 'referenced': True})

    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith(('set_input_delay', 'set_output_delay', 'set_load', 'set_driving_cell',
                                'set_case_analysis', 'create_clock')):
            continue
        if match := DELAY.match(line):
            kind, value, _, flags, name = match.groups()
            flags = flags.split()
            sides = [side for side in ('max', 'min') if f'-{side}' in flags] or ['max', 'min']
            if {'-rise', '-fall'} & set(flags) or '-clock_fall' in flags:
                fail(f'{path}:{number}: a delay for one edge only is not read: {line[:100]}')
            entry = port(name)
            entry['direction'] = 'input' if kind == 'input' else 'output'
            entry['referenced'] &= '-reference_pin' in line
            for side in sides:
                if entry[side] is not None and entry[side] != float(value):
                    fail(f'{path}:{number}: {name} has two {side} delays')
                entry[side] = float(value)
        elif match := LOAD.match(line):
            port(match.group(2))['load'] = float(match.group(1))
        elif match := DRIVER.match(line):
            port(match.group(2))['driver'] = match.group(1)
        elif match := CASE.match(line):
            port(match.group(2))['held'] = match.group(1)
        elif match := CLOCK.match(line):
            clocks.add(match.group(1))
        else:
            fail(f'{path}:{number}: unread line: {line[:100]}')
    if not clocks:
        fail(f'{path} creates no clock on a port')
    for name in clocks:
        ports.pop(name, None)
    return ports


def main():
    parser = argparse.ArgumentParser(description='tabulate the port budgets that resolved SDCs set, by port group')
    parser.add_argument('csv_file')
    parser.add_argument('sdcs', nargs='+', metavar='MODE=SDC')
    args = parser.parse_args()

    rows = []
    for item in args.sdcs:
        mode, separator, path = item.partition('=')
        if not separator:
            fail(f'{item} is not MODE=SDC')
        groups = {}
        for name, entry in read_sdc(path).items():
            if entry['direction'] is None:
                fail(f'{path}: port {name} has a load or driver but no delay')
            if entry['max'] is None or entry['min'] is None:
                fail(f'{path}: port {name} lacks a {"max" if entry["max"] is None else "min"} delay')
            if not entry['referenced']:
                fail(f'{path}: a delay of {name} has no reference pin, so it counts from the ideal edge')
            if entry['direction'] == 'input' and entry['driver'] is None:
                fail(f'{path}: input {name} has no driving cell')
            if entry['direction'] == 'output' and entry['load'] is None:
                fail(f'{path}: output {name} has no load')
            key = (BUS.match(name).group(1), entry['direction'], entry['max'], entry['min'],
                   entry['load'] if entry['direction'] == 'output' else None, entry['driver'], entry['held'])
            groups[key] = groups.get(key, 0) + 1
        for (group, direction, late, early, load, driver, held), bits in sorted(groups.items()):
            rows.append({'mode': mode, 'port_group': group, 'direction': direction, 'bits': bits,
                         'outside_ps': f'{late:.1f}', 'min_delay_ps': f'{early:.1f}',
                         'load_ff': '' if load is None else f'{load:.1f}', 'driver': driver or '',
                         'held': held})

    with open(args.csv_file, 'w', newline='') as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f'budgets: {len(rows)} port groups in {len(args.sdcs)} modes to {args.csv_file}')


if __name__ == '__main__':
    main()
