#!/usr/bin/env python3
"""Compares the macro clock arrivals of two flat timing runs pin by pin, and
prints the band of the differences. Fails when the pins differ, a value can't
be read, or a difference lies outside the band given."""
import argparse
import csv
import sys


def read(path):
    arrivals = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            arrivals[row["pin"]] = (float(row["early_ps"]), float(row["late_ps"]))
    if not arrivals:
        sys.exit(f"{path}: no pins")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--band-ps", type=float, required=True)
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        sys.exit(f"pins differ: {' '.join(missing[:8])}")

    worst = 0.0
    changes = []
    for pin in sorted(before):
        early = after[pin][0] - before[pin][0]
        late = after[pin][1] - before[pin][1]
        changes.append((pin, early, late))
        worst = max(worst, abs(early), abs(late))
    lows = [min(early, late) for _, early, late in changes]
    highs = [max(early, late) for _, early, late in changes]
    print(f"pins {len(changes)} change_min {min(lows):.1f} change_max {max(highs):.1f} band {args.band_ps:.1f}")
    for pin, early, late in changes:
        if max(abs(early), abs(late)) > args.band_ps:
            print(f"outside {pin} early {early:+.1f} late {late:+.1f}")
    sys.exit(0 if worst <= args.band_ps else 1)


if __name__ == "__main__":
    main()
