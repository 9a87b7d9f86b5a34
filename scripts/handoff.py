#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys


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


def main():
    parser = argparse.ArgumentParser(description='copy the hand-off files into one folder with a manifest')
    parser.add_argument('--out', required=True)
    parser.add_argument('files', nargs='+', metavar='NAME=SOURCE')
    args = parser.parse_args()

    pairs = []
    for item in args.files:
        name, separator, source = item.partition('=')
        if not separator or not name or '/' in name:
            fail(f'{item} is not NAME=SOURCE')
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            fail(f'{source} is missing or empty')
        pairs.append((name, source))
    names = [name for name, _ in pairs]
    if len(set(names)) != len(names):
        fail('two files share a name')

    # The commit, and whether tracked files differ from it
    commit = git('rev-parse', 'HEAD').strip()
    changed = git('status', '--porcelain', '--untracked-files=no').splitlines()
    state = 'clean' if not changed else f'{len(changed)} tracked files changed'

    # A new folder replaces the old one only when every file is in it.
    staging = args.out.rstrip('/') + '.new'
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    rows = []
    for name, source in pairs:
        digest = copy_with_hash(source, os.path.join(staging, name))
        rows.append({'file': name, 'bytes': os.path.getsize(source), 'sha256': digest, 'source': source,
                     'commit': commit, 'tree': state})
    with open(os.path.join(staging, 'manifest.csv'), 'w', newline='') as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(staging, args.out)

    for row in rows:
        print(f'{row["bytes"]:>12}  {row["file"]}')
    print(f'handoff: {len(rows)} files of commit {commit[:12]} ({state}) in {args.out}')
    if changed:
        print(f'handoff: note that the tree differs from {commit[:12]}: {", ".join(line[3:] for line in changed)}')


if __name__ == '__main__':
    main()
