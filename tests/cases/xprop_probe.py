#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chains import BUFFER, INVERTER, Level  # noqa: E402
from netlist import parse_netlist, port_directions  # noqa: E402
from scan_probe import instance_span, pin_span, replace_spans  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF)")


def driving_flop(level, port_bit):
    net = port_bit
    for _ in range(64):
        driver = level.drivers.get(net)
        if driver is None or driver[0] == "port":
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver
        if FLOP.match(instance.master):
            return instance
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            net = level.pin_net(instance, "A")
            continue
        break
    sys.exit("%s is not driven by a flip-flop through buffers" % port_bit)


def main():
    parser = argparse.ArgumentParser(
        description="Copies a netlist with one register or port left without reset, for the four-state check's probes.")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--hold", metavar="OUTPUT", help="the flip-flop behind OUTPUT keeps its value through reset")
    parser.add_argument("--open-pin", nargs=2, metavar=("INSTANCE", "PIN"), help="leave an instance pin undriven")
    args = parser.parse_args()

    with open(args.netlist_in) as handle:
        text = handle.read()

    if args.hold:
        directions = {}
        for path in args.models:
            with open(path) as handle:
                directions.update(port_directions(handle.read()))
        level = Level(parse_netlist(text)[args.top], directions, {})
        flop = driving_flop(level, args.hold)
        start, end = instance_span(text, flop.name)
        output = level.pin_net(flop, "QN")
        d_span = pin_span(text, start, end, "D")
        # The flip-flop stores the complement of D on QN, so an inverter from
        # QN back to D holds whatever it powered up with.
        hold = " wire probe_hold;\n INVx1_ASAP7_75t_R probe_hold_inverter (.A(%s), .Y(probe_hold));\n" % output
        print("%s (%s) behind %s holds its value through reset, D was %s"
              % (flop.name, flop.master, args.hold, text[d_span[0]:d_span[1]]))
        text = replace_spans(text, [(*d_span, "probe_hold"), (start, start, hold)])
    elif args.open_pin:
        instance, pin = args.open_pin
        span = pin_span(text, *instance_span(text, instance), pin)
        print("%s of %s left undriven, was %s" % (pin, instance, text[span[0]:span[1]]))
        text = replace_spans(text, [(*span, "")])
    else:
        sys.exit("no change asked for")

    with open(args.netlist_out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
