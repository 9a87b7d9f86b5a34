#!/usr/bin/env python3
import argparse
import re
import sys

# The session prints these marks around the SDC and the setup check. Between
# them only the reader's note on the file itself may stand.
SECTIONS = [('BEGIN SDC', 'END SDC'), ('BEGIN CHECK_SETUP', 'END CHECK_SETUP')]
TROUBLE = re.compile(r'warning|error|not found|unknown|ignored', re.IGNORECASE)
WORST = re.compile(r'^worst (setup|hold) slack (-?[0-9.]+) from (\S+) to (\S+)$')
CLOCK = re.compile(r'^clock (\S+) period ([0-9.]+) propagated ([01])$')


def check(path):
    """Findings of one load log; empty when the SDC loaded alone and cleanly."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f'cannot read {path}: {error.strerror}'], []
    findings = []
    for begin, end in SECTIONS:
        starts = [number for number, line in enumerate(lines) if line.startswith(begin)]
        if len(starts) != 1:
            findings.append(f'{len(starts)} "{begin}" marks: the session stopped before it or ran twice')
            continue
        if end not in lines[starts[0]:]:
            findings.append(f'no "{end}" mark: the session stopped inside it')
            continue
        last = lines.index(end, starts[0])
        for line in lines[starts[0] + 1:last]:
            if begin == 'BEGIN CHECK_SETUP' and line.strip():
                findings.append(f'setup check: {line.strip()[:120]}')
            elif TROUBLE.search(line):
                findings.append(f'while reading the SDC: {line.strip()[:120]}')
    clocks = [CLOCK.match(line).groups() for line in lines if CLOCK.match(line)]
    if not clocks:
        findings.append('no clock was created')
    findings += [f'clock {name} is not propagated' for name, _, propagated in clocks if propagated != '1']
    worst = [WORST.match(line).groups() for line in lines if WORST.match(line)]
    if sorted(row[0] for row in worst) != ['hold', 'setup']:
        findings.append('no worst setup and hold path was reported')
    if 'LOADED' not in lines:
        findings.append('the session did not finish')
    return findings, clocks + worst


def main():
    parser = argparse.ArgumentParser(description='judge the logs of SDCs loaded alone with their netlist and views')
    parser.add_argument('logs', nargs='+')
    args = parser.parse_args()

    failed = 0
    for path in args.logs:
        findings, figures = check(path)
        for finding in findings:
            print(f'FAIL {path}: {finding}')
        if findings:
            failed += 1
            continue
        text = ', '.join(f'{row[0]} {row[1]} ps' if len(row) == 4 else f'clock {row[0]} {row[1]} ps' for row in figures)
        print(f'PASS {path}: read alone and clean, {text}')
    if failed:
        print(f'check_sdc_load: {failed} of {len(args.logs)} SDCs did not load alone')
        sys.exit(1)


if __name__ == '__main__':
    main()
