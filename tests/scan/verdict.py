#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_step(folder, step):
    log_path = os.path.join(folder, step + ".log")
    rc_path = os.path.join(folder, step + ".rc")
    if not os.path.exists(log_path) or not os.path.exists(rc_path):
        return None, ""
    with open(rc_path) as handle:
        text = handle.read().strip()
    with open(log_path, errors="replace") as handle:
        log = handle.read()
    return (int(text) if text.isdigit() else None), log


def main():
    parser = argparse.ArgumentParser(
        description="Judges the steps of a simulation run from their exit codes and their own PASS and FAIL lines.")
    parser.add_argument("folder")
    parser.add_argument("--name", required=True)
    parser.add_argument("--step", action="append", required=True,
                        help="STEP=PATTERN: STEP.log and STEP.rc in the folder, PATTERN the line of a pass")
    parser.add_argument("--expect-fail", nargs="+", metavar="NAME",
                        help="a probe: every step must fail, with a FAIL line naming each NAME")
    args = parser.parse_args()

    problems = []
    for item in args.step:
        step, _, pattern = item.partition("=")
        code, log = read_step(args.folder, step)
        fail_lines = [line for line in log.splitlines() if line.startswith("FAIL ")]
        verdict_lines = [line for line in log.splitlines() if re.match(r"(PASS|FAIL|NOTE) ", line)]
        for line in verdict_lines[:40]:
            print("  %s: %s" % (step, line))
        passed = code == 0 and re.search(pattern, log, re.M) is not None and not fail_lines
        if code is None:
            problems.append("%s did not run or left no exit code" % step)
        elif args.expect_fail:
            if passed:
                problems.append("%s passed" % step)
            for name in args.expect_fail:
                word = re.compile(r"^FAIL (?:\w+ )?%s(?=[:\s])" % re.escape(name))
                if not any(word.search(line) for line in fail_lines):
                    problems.append("%s has no FAIL line naming %s" % (step, name))
        elif not passed:
            problems.append("%s failed (exit %s)" % (step, code))

    if args.expect_fail:
        if problems:
            print("FAIL probe %s: %s" % (args.name, "; ".join(problems)))
            sys.exit(1)
        print("PASS probe %s: every step fails and names %s" % (args.name, ", ".join(args.expect_fail)))
    else:
        if problems:
            print("FAIL %s: %s, see %s" % (args.name, "; ".join(problems), args.folder))
            sys.exit(1)
        print("PASS %s" % args.name)


if __name__ == "__main__":
    main()
