#!/usr/bin/env python3
import argparse
import re
import sys

from pending_rows import read_pending


FIGURES = [
    ("router violations", "router_drc"),
    ("unrouted nets", "unrouted"),
    ("broken supply nets", "supply"),
]




def main():
    parser = argparse.ArgumentParser(description="hold a routed level's violations, unrouted nets and broken supplies to zero")
    parser.add_argument("report", help="the route stage's check report")
    parser.add_argument("level", help="dsb_slice or dsb_top; pending keys are LEVEL_router_drc and so on")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            text = handle.read()
    except FileNotFoundError:
        print("FAIL %s: no report %s" % (args.level, args.report))
        return 1

    pending = read_pending(args.pending)
    failed = 0
    for label, suffix in FIGURES:
        key = "%s_%s" % (args.level, suffix)
        match = re.search(r"^%s (\d+)\s*$" % label, text, re.M)
        if not match:
            print("FAIL %s: no '%s' line in %s" % (key, label, args.report))
            failed += 1
            continue
        count = int(match.group(1))
        if count == 0:
            print("PASS %s: %s 0" % (key, label))
            if key in pending:
                print("FAIL %s: listed in %s but nothing fails; remove the row" % (key, args.pending))
                failed += 1
        elif key in pending:
            print("OPEN %s: %s %d, listed in %s" % (key, label, count, args.pending))
        else:
            print("FAIL %s: %s %d, not listed in %s" % (key, label, count, args.pending))
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
