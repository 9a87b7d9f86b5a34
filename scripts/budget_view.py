#!/usr/bin/env python3
"""Raises the setup arcs of a block's timing view by each input's slack at its budget, plus a margin."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model", help="timing view as written from the routed block")
parser.add_argument("slack", help="csv of port and slack in ps at the port's budget")
parser.add_argument("out", help="budgeted view")
parser.add_argument("--margin", type=float, default=0.0, help="ps that the view keeps inside each budget")
args = parser.parse_args()

slack = {}
with open(args.slack) as table:
    for row in csv.DictReader(table):
        slack[row["port"]] = float(row["slack_ps"])

pin_pattern = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
type_pattern = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
values_pattern = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')

pin = None
timing_type = None
group = None
raised = set()
lines_out = []
with open(args.model) as model:
    for line in model:
        match = pin_pattern.match(line)
        if match:
            pin = match.group(1)
            timing_type = None
        match = type_pattern.match(line)
        if match:
            timing_type = match.group(1)
        if re.match(r"^\s*(rise|fall)_constraint", line):
            group = "constraint"
        match = values_pattern.match(line)
        if match and group == "constraint" and timing_type == "setup_rising" and slack.get(pin, 0) > 0:
            numbers = [float(value) + slack[pin] + args.margin for value in match.group(2).split(",")]
            line = match.group(1) + ",".join(f"{number:.5f}" for number in numbers) + match.group(3)
            raised.add(pin)
            group = None
        lines_out.append(line)

missing = [port for port, value in slack.items() if value > 0 and port not in raised]
if missing:
    print(f"budget_view: no setup arc found for {len(missing)} inputs, first {missing[0]}", file=sys.stderr)
    sys.exit(1)

with open(args.out, "w") as out:
    out.writelines(lines_out)
negative = sorted(port for port, value in slack.items() if value <= 0)
print(f"budget_view: {len(raised)} inputs raised by their slack and {args.margin:g} ps, "
      f"{len(negative)} without slack left as they are")
