#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import os
import re
import shutil
import subprocess
import sys

# A package's SDC holds plain constraints with numbers resolved. Any command
# that reads a file, or any Tcl beyond these, stops the collector.
SDC_COMMANDS = {
    'create_clock', 'create_generated_clock', 'current_design', 'group_path', 'set_case_analysis',
    'set_clock_gating_check', 'set_clock_groups', 'set_clock_latency', 'set_clock_transition',
    'set_clock_uncertainty', 'set_disable_timing', 'set_driving_cell', 'set_false_path', 'set_input_delay',
    'set_input_transition', 'set_load', 'set_max_capacitance', 'set_max_delay', 'set_max_fanout',
    'set_max_transition', 'set_min_delay', 'set_multicycle_path', 'set_output_delay', 'set_propagated_clock',
    'set_sense', 'set_timing_derate', 'set_units',
}
SDC_QUERIES = {
    'all_clocks', 'all_inputs', 'all_outputs', 'all_registers', 'get_cells', 'get_clocks', 'get_lib_cells',
    'get_lib_pins', 'get_nets', 'get_pins', 'get_ports',
}
FILE_COMMANDS = {
    'cd', 'exec', 'file', 'glob', 'include', 'load', 'open', 'package', 'read_liberty', 'read_sdc', 'read_spef',
    'read_verilog', 'source',
}


def fail(message):
    print(f'handoff: {message}', file=sys.stderr)
    sys.exit(1)


def git(*args):
    result = subprocess.run(['git', *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f'git {" ".join(args)} failed: {result.stderr.strip()}')
    return result.stdout


def copy_with_hash(source, target):
    digest = hashlib.sha256()
    with open(source, 'rb') as reader, open(target, 'wb') as writer:
        while block := reader.read(1 << 20):
            digest.update(block)
            writer.write(block)
    return digest.hexdigest()


def sdc_commands(path):
    """Line number, text and the commands of each statement of an SDC; quoted names are left out."""
    statement = ''
    start = 0
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            line = line.rstrip('\n')
            if not statement:
                start = number
                if not line.strip() or line.lstrip().startswith('#'):
                    continue
            if line.endswith('\\'):
                statement += line[:-1] + ' '
                continue
            statement += line
            bare = re.sub(r'\{[^{}]*\}', '{}', statement)
            words = bare.split()
            queries = re.findall(r'\[\s*(\S+)', bare)
            yield start, statement.strip(), words[0] if words else '', queries, '$' in bare or ';' in bare
            statement = ''
    if statement:
        yield start, statement.strip(), 'unfinished', [], False


def check_sdc(path):
    """Stop unless the SDC stands alone: plain constraints that read no file."""
    for number, text, command, queries, substitutes in sdc_commands(path):
        where = f'{path}:{number}'
        if command in FILE_COMMANDS or FILE_COMMANDS & set(queries):
            fail(f'{where} reads a file outside the package: {text[:100]}')
        if command not in SDC_COMMANDS:
            fail(f'{where} is not plain SDC ({command}): {text[:100]}')
        unknown = [query for query in queries if query not in SDC_QUERIES]
        if unknown:
            fail(f'{where} runs {unknown[0]}, which is not an SDC query: {text[:100]}')
        if substitutes:
            fail(f'{where} leaves a variable or a second command to Tcl: {text[:100]}')


def read_made(path):
    """(pattern, how the file was made) rows; the first pattern that matches a file binds."""
    try:
        with open(path, newline='') as table:
            rows = [(row['file'], row['made']) for row in csv.DictReader(table)]
    except (OSError, KeyError) as error:
        fail(f'cannot read {path}: {error}')
    if not rows:
        fail(f'{path} describes no file')
    return rows


def main():
    parser = argparse.ArgumentParser(description='copy the hand-off files into one folder with a manifest')
    parser.add_argument('--out', required=True)
    parser.add_argument('--release', required=True, help='release number written into the manifest, such as 1.2')
    parser.add_argument('--made', help='table of file patterns and how each file was made')
    parser.add_argument('files', nargs='+', metavar='NAME=SOURCE')
    args = parser.parse_args()

    # With the release left empty, the option takes the first file as its value.
    if not re.fullmatch(r'[0-9]+(\.[0-9]+)*', args.release):
        fail(f'release {args.release} is not a release number such as 1.2')

    pairs = []
    for item in args.files:
        name, separator, source = item.partition('=')
        parts = name.split('/')
        if not separator or not name or len(parts) > 2 or '' in parts or '..' in parts or '.' in parts:
            fail(f'{item} is not NAME=SOURCE, with NAME a file or FOLDER/FILE')
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            fail(f'{source} is missing or empty')
        pairs.append((name, source))
    names = [name for name, _ in pairs]
    if len(set(names)) != len(names):
        fail('two files share a name')
    for name, source in pairs:
        if name.endswith('.sdc'):
            check_sdc(source)

    made = {}
    if args.made:
        rows = read_made(args.made)
        for name, _ in pairs:
            match = next((text for pattern, text in rows if fnmatch.fnmatchcase(name, pattern)), None)
            if not match:
                fail(f'{args.made} does not say how {name} was made')
            made[name] = match
        unused = [pattern for pattern, _ in rows if not any(fnmatch.fnmatchcase(name, pattern) for name in names)]
        if unused:
            fail(f'{args.made} describes {unused[0]}, which is not collected')

    # The commit, and whether any file of the tree differs from it
    commit = git('rev-parse', 'HEAD').strip()
    changed = git('status', '--porcelain', '--untracked-files=all').splitlines()
    state = 'clean' if not changed else f'{len(changed)} files differ'

    # A new folder replaces the old one only when every file is in it.
    staging = args.out.rstrip('/') + '.new'
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    rows = []
    for name, source in pairs:
        os.makedirs(os.path.dirname(os.path.join(staging, name)), exist_ok=True)
        digest = copy_with_hash(source, os.path.join(staging, name))
        rows.append({'file': name, 'bytes': os.path.getsize(source), 'sha256': digest, 'source': source,
                     'made': made.get(name, ''), 'release': args.release, 'commit': commit, 'tree': state})
    with open(os.path.join(staging, 'manifest.csv'), 'w', newline='') as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(staging, args.out)

    for row in rows:
        print(f'{row["bytes"]:>12}  {row["file"]}')
    if changed:
        print(f'handoff: note that the tree differs from {commit[:12]}: {", ".join(line[3:] for line in changed)}')
    print(f'handoff: release {args.release}, {len(rows)} files of commit {commit[:12]} ({state}) in {args.out}')


if __name__ == '__main__':
    main()
