#!/usr/bin/env python3
"""Reads and writes of each register-file macro per 1,000 cycles, taken from
the activity that sign-off's power check recorded on the workload run. An
enable changes only on a clock edge, so the share of time it is high is the
share of cycles in which the macro is read or written."""
import argparse
import re
import sys

LINE = re.compile(r'^set "::so::activity\((?P<name>[^)]*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
PORTS = {"ren_in": "reads", "wen_in": "writes", "rclk": "read_edges", "wclk": "write_edges"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off run with power")
    parser.add_argument("--period-ns", type=float, default=0.909)
    parser.add_argument("--macros", type=int, required=True, help="macros expected")
    args = parser.parse_args()

    counts = {}
    clock_rate = None
    with open(args.activity) as activity:
        for line in activity:
            match = LINE.match(line.strip())
            if not match:
                continue
            name = match["name"].replace("\\", "")
            if name == "clk":
                clock_rate = float(match["rate"])
                continue
            head, _, port = name.rpartition(".")
            if port in PORTS and head.endswith("u_macro"):
                counts.setdefault(head, {})[PORTS[port]] = (float(match["rate"]), float(match["duty"]))

    if clock_rate is None:
        sys.exit("no activity for clk")
    cycles_per_second = 1e9 / args.period_ns
    if abs(clock_rate / 2 - cycles_per_second) > 0.01 * cycles_per_second:
        sys.exit(f"clk toggles {clock_rate:.4g} times a second, not twice a {args.period_ns} ns cycle")
    if len(counts) != args.macros:
        sys.exit(f"{len(counts)} macros with activity, {args.macros} expected")

    print("macro,reads_per_kcycle,writes_per_kcycle,read_edges_per_kcycle,write_edges_per_kcycle")
    for macro in sorted(counts, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        ports = counts[macro]
        missing = [port for port in PORTS.values() if port not in ports]
        if missing:
            sys.exit(f"{macro} has no activity for {', '.join(missing)}")
        reads = 1000 * ports["reads"][1]
        writes = 1000 * ports["writes"][1]
        read_edges = 1000 * ports["read_edges"][0] / 2 / cycles_per_second
        write_edges = 1000 * ports["write_edges"][0] / 2 / cycles_per_second
        print(f"{macro},{reads:.1f},{writes:.1f},{read_edges:.1f},{write_edges:.1f}")


if __name__ == "__main__":
    main()
