#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import parse_netlist, port_directions  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


class Level:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.problems = []
        for bit, direction in module.port_bits().items():
            if direction == "input":
                self.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)
        for instance in module.instances.values():
            block = blocks.get(instance.master)
            ports = block.module.direction if block else directions.get(instance.master)
            if ports is None:
                self.problems.append("no model for %s (%s)" % (instance.master, instance.name))
                continue
            for pin, bits in instance.pins.items():
                if ports.get(pin) != "output":
                    continue
                names = block.module.bits(pin) if block else [pin]
                for net, pin_bit in zip(bits, names):
                    if net in self.drivers:
                        self.problems.append("net %s has two drivers" % net)
                    self.drivers[net] = (instance, pin_bit)

    def pin_net(self, instance, pin_bit):
        block = self.blocks.get(instance.master)
        match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
        if block and match:
            names = block.module.bits(match.group(1))
            bits = instance.pins.get(match.group(1), [])
            if len(bits) == len(names):
                return bits[names.index(pin_bit)]
            return None
        bits = instance.pins.get(pin_bit, [])
        return bits[0] if len(bits) == 1 else None

    def trace_chain(self, out_bit):
        """Walks back from a scan output to the scan input that feeds it,
        through buffers, inverters, scan flip-flops and the chains of blocks."""
        chain = {"source": None, "flops": [], "blocks": [], "inverters": 0, "length": 0, "invert": 0,
                 "problem": None}
        seen = set()
        net = out_bit
        instance = None
        for _ in range(len(self.module.instances) + len(self.module.assigns) + 2):
            if net is None:
                chain["problem"] = "ends at an unconnected input of %s" % instance.name
                return chain
            if net.startswith("1'b"):
                chain["problem"] = "is tied to %s" % net
                return chain
            driver = self.drivers.get(net)
            if driver is None:
                chain["problem"] = "net %s is undriven" % net
                return chain
            kind, where = driver
            if kind == "port":
                match = SCAN_IN.match(where)
                if match:
                    chain["source"] = int(match.group(1))
                else:
                    chain["problem"] = "reaches input port %s" % where
                return chain
            if kind == "assign":
                net = where
                continue
            instance, pin = driver
            master = instance.master
            if instance.name in seen:
                chain["problem"] = "loops at %s" % instance.name
                return chain
            seen.add(instance.name)
            if SCAN_FLOP.match(master) and pin == "QN":
                chain["flops"].append(instance.name)
                chain["length"] += 1
                chain["invert"] ^= 1
                net = self.pin_net(instance, "SI")
            elif BUFFER.match(master) and pin == "Y":
                net = self.pin_net(instance, "A")
            elif INVERTER.match(master) and pin == "Y":
                chain["inverters"] += 1
                chain["invert"] ^= 1
                net = self.pin_net(instance, "A")
            elif master in self.blocks and SCAN_OUT.match(pin):
                index = int(SCAN_OUT.match(pin).group(1))
                inner = self.blocks[master].chains[index]
                chain["blocks"].append((instance.name, index))
                chain["length"] += inner["length"]
                chain["invert"] ^= inner["invert"]
                net = self.pin_net(instance, "scan_in[%d]" % index)
            else:
                chain["problem"] = "passes through %s %s (pin %s)" % (master, instance.name, pin)
                return chain
        chain["problem"] = "does not end"
        return chain

    def reaches_scan_enable(self, net):
        invert = 0
        for _ in range(len(self.module.instances) + 2):
            driver = self.drivers.get(net) if net else None
            if driver is None:
                return False
            kind, where = driver
            if kind == "port":
                return where == "scan_en" and invert == 0
            if kind == "assign":
                net = where
                continue
            if BUFFER.match(kind.master):
                net = self.pin_net(kind, "A")
            elif INVERTER.match(kind.master):
                invert ^= 1
                net = self.pin_net(kind, "A")
            else:
                return False
        return False


def stitch_lengths(count, chains):
    return [(index + 1) * count // chains - index * count // chains for index in range(chains)]


def check_level(module, directions, blocks, block_instances):
    level = Level(module, directions, blocks)
    findings = list(level.problems)
    out_bits = sorted((int(SCAN_OUT.match(bit).group(1)), bit) for bit in module.port_bits() if SCAN_OUT.match(bit))
    chains = {}
    for index, bit in out_bits:
        chains[index] = level.trace_chain(bit)

    block_chains = 0
    if block_instances:
        block = blocks[module.instances[block_instances[0]].master]
        block_chains = len(block.chains)
    through = len(block_instances) * block_chains
    own = [index for index in chains if index >= through]

    flops = [name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.master)]
    owner = {}
    for index, chain in chains.items():
        for name in chain["flops"]:
            if name in owner:
                findings.append("chain %d: %s is also on chain %d" % (index, name, owner[name]))
            owner[name] = index
    off_chain = [name for name in flops if name not in owner]

    expected = {}
    for position, index in enumerate(own):
        expected[index] = stitch_lengths(len(flops), len(own))[position]
    for position, instance in enumerate(block_instances):
        block = blocks[module.instances[instance].master]
        for inner in range(block_chains):
            expected[position * block_chains + inner] = block.expected[inner]

    for index, chain in sorted(chains.items()):
        if chain["problem"]:
            findings.append("chain %d: scan_out[%d] %s" % (index, index, chain["problem"]))
            continue
        if chain["source"] != index:
            findings.append("chain %d: scan_out[%d] is fed from scan_in[%d]" % (index, index, chain["source"]))
        if index < through:
            want = [(block_instances[index // block_chains], index % block_chains)]
            if chain["blocks"] != want or chain["flops"]:
                findings.append("chain %d: runs through %s and %d own flip-flops, not only %s chain %d"
                                % (index, chain["blocks"], len(chain["flops"]), want[0][0], want[0][1]))
        elif chain["blocks"]:
            findings.append("chain %d: runs through %s" % (index, chain["blocks"]))
        if chain["length"] != expected.get(index):
            findings.append("chain %d: %d flip-flops where the stitching gives %s"
                            % (index, chain["length"], expected.get(index)))
    if off_chain:
        findings.append("%d scan flip-flops on no chain, first %s" % (len(off_chain), off_chain[0]))

    # Scan enable of every scan flip-flop, clock gate and block
    enables = [(name, "SE") for name, instance in module.instances.items()
               if SCAN_FLOP.match(instance.master) or CLOCK_GATE.match(instance.master)]
    enables += [(name, "scan_en") for name in block_instances]
    missed = [name for name, pin in enables
              if not level.reaches_scan_enable(level.pin_net(module.instances[name], pin))]
    if missed:
        findings.append("%d scan enables do not come from scan_en through buffers, first %s"
                        % (len(missed), missed[0]))

    level.chains = chains
    level.expected = expected
    level.findings = findings
    level.enables = len(enables)
    level.flop_count = len(flops)
    return level


def main():
    parser = argparse.ArgumentParser(
        description="Traces every scan chain of a netlist and writes its length and polarity for the shift bench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="model files that give the cells' pin directions")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block")
    parser.add_argument("--block-instances", nargs="*", default=[])
    parser.add_argument("--include", required=True, help="SystemVerilog include with the expected chains")
    args = parser.parse_args()

    directions = {}
    for path in args.models:
        with open(path) as handle:
            directions.update(port_directions(handle.read()))

    blocks = {}
    findings = []
    if args.block:
        with open(args.block_netlist) as handle:
            block_module = parse_netlist(handle.read())[args.block]
        block = check_level(block_module, directions, {}, [])
        blocks[args.block] = block
        findings += ["%s %s" % (args.block, finding) for finding in block.findings]
        report(args.block, block)

    with open(args.netlist) as handle:
        module = parse_netlist(handle.read())[args.top]
    level = check_level(module, directions, blocks, args.block_instances)
    findings += level.findings
    report(args.top, level)

    # The bench takes the length that the stitching gives, not the traced one,
    # so that a chain shortened by a fault also fails in simulation.
    count = len(level.chains)
    lengths = [level.expected.get(index, level.chains[index]["length"]) for index in range(count)]
    inverts = [level.chains[index]["invert"] for index in range(count)]
    with open(args.include, "w") as handle:
        handle.write("// Generated by tests/scan/chains.py from %s.\n" % args.netlist)
        handle.write("localparam int CHAINS = %d;\n" % count)
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in lengths))
        handle.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join("1'b%d" % value for value in inverts))

    for finding in findings:
        print("FAIL %s" % finding)
    if findings:
        sys.exit(1)
    print("PASS scan chains of %s: %d chains as stitched, scan_en on all %d scan enables"
          % (args.top, count, level.enables))


def report(name, level):
    for index, chain in sorted(level.chains.items()):
        through = " through %s" % ", ".join("%s chain %d" % item for item in chain["blocks"]) if chain["blocks"] else ""
        print("%s chain %d: scan_in[%s] to scan_out[%d], %d flip-flops%s, %d inverters, %s"
              % (name, index, chain["source"], index, chain["length"], through, chain["inverters"],
                 "inverted" if chain["invert"] else "not inverted"))
    print("%s: %d scan flip-flops" % (name, level.flop_count))


if __name__ == "__main__":
    main()
