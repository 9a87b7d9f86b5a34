#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chains import Level  # noqa: E402
from netlist import parse_netlist, port_directions  # noqa: E402


def instance_span(text, name):
    match = re.search(r"^\s*\S+\s+%s\s*\(" % re.escape(name), text, re.M)
    if not match:
        sys.exit("instance %s is not in the netlist" % name)
    return match.start(), text.index(");", match.end()) + 2


def pin_span(text, start, end, pin):
    match = re.compile(r"\.%s\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)" % re.escape(pin), re.S).search(text, start, end)
    if not match:
        sys.exit("pin %s not found between characters %d and %d" % (pin, start, end))
    return match.start(1), match.end(1)


def replace_spans(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def flop_at(level, place):
    chain, position = (int(value) for value in place.split(":"))
    traced = level.trace_chain("scan_out[%d]" % chain)
    flops = list(reversed(traced["flops"]))
    if position >= len(flops):
        sys.exit("chain %d has %d flip-flops" % (chain, len(flops)))
    return flops[position]


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with one scan connection broken, for the shift check's probes.")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION",
                        help="exchange the scan inputs of two flip-flops, counted from scan_in")
    parser.add_argument("--cut", metavar="CHAIN:POSITION", help="leave one flip-flop's scan input unconnected")
    parser.add_argument("--swap-block-inputs", nargs=3, metavar=("INSTANCE", "BIT", "BIT"),
                        help="exchange two bits of a block's scan_in connection")
    args = parser.parse_args()

    with open(args.netlist_in) as handle:
        text = handle.read()
    directions = {}
    for path in args.models:
        with open(path) as handle:
            directions.update(port_directions(handle.read()))
    level = Level(parse_netlist(text)[args.top], directions, {})

    if args.swap:
        first, second = (flop_at(level, place) for place in args.swap)
        first_span = pin_span(text, *instance_span(text, first), "SI")
        second_span = pin_span(text, *instance_span(text, second), "SI")
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        text = replace_spans(text, [(*first_span, second_net), (*second_span, first_net)])
        print("SI of %s (chain %s) and of %s (chain %s) exchanged: %s and %s"
              % (first, args.swap[0], second, args.swap[1], first_net, second_net))
    elif args.cut:
        flop = flop_at(level, args.cut)
        span = pin_span(text, *instance_span(text, flop), "SI")
        print("SI of %s (chain %s) left unconnected, was %s" % (flop, args.cut, text[span[0]:span[1]]))
        text = replace_spans(text, [(*span, "")])
    elif args.swap_block_inputs:
        instance, first, second = args.swap_block_inputs
        start, end = pin_span(text, *instance_span(text, instance), "scan_in")
        nets = [net.strip() for net in text[start:end].strip("{}").split(",")]
        width = len(nets)
        first_index, second_index = width - 1 - int(first), width - 1 - int(second)
        nets[first_index], nets[second_index] = nets[second_index], nets[first_index]
        text = replace_spans(text, [(start, end, "{%s}" % ", ".join(nets))])
        print("scan_in[%s] and scan_in[%s] of %s exchanged" % (first, second, instance))
    else:
        sys.exit("no change asked for")

    with open(args.netlist_out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
