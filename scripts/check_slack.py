#!/usr/bin/env python3
import argparse
import re
import sys

from pending_rows import read_pending


def main():
    parser = argparse.ArgumentParser(description="hold a stage's worst slack to zero unless a pending row lists it")
    parser.add_argument("report", help="the stage's slack report (lines 'worst slack max N' and 'tns max N', in ps)")
    parser.add_argument("key", help="the pending row that may list a negative slack")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            text = handle.read()
    except FileNotFoundError:
        print("FAIL %s: no report %s" % (args.key, args.report))
        return 1

    # A placement report has one worst slack and one tns line; a final summary
    # has a line for each corner and check, of which the worst counts.
    number = r"(-?[0-9.]+(?:e-?[0-9]+)?)"
    corners = re.findall(r"^\S+ (\S+) (setup|hold) WNS %s ps TNS %s ps\s*$" % (number, number), text, re.M)
    worst = re.search(r"^worst slack max %s\s*$" % number, text, re.M)
    total = re.search(r"^tns max %s\s*$" % number, text, re.M)
    if corners:
        worst_ps = min(float(line[2]) for line in corners)
        total_ps = sum(float(line[3]) for line in corners)
    elif worst and total:
        worst_ps = float(worst.group(1))
        total_ps = float(total.group(1))
    else:
        print("FAIL %s: the report %s has no worst slack or tns line" % (args.key, args.report))
        return 1
    listed = args.key in read_pending(args.pending)
    if worst_ps >= 0.0:
        print("PASS %s: worst slack %.1f ps, tns %.1f ps" % (args.key, worst_ps, total_ps))
        if listed:
            print("FAIL %s: listed in %s but nothing fails; remove the row" % (args.key, args.pending))
            return 1
        return 0
    if listed:
        print("OPEN %s: worst slack %.1f ps, tns %.1f ps, listed in %s" % (args.key, worst_ps, total_ps, args.pending))
        return 0
    print("FAIL %s: worst slack %.1f ps, tns %.1f ps, not listed in %s" % (args.key, worst_ps, total_ps, args.pending))
    return 1


if __name__ == "__main__":
    sys.exit(main())
